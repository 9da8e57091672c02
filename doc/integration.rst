Comoe-D2D integration notes
===========================

Comoe-D2D is delivered as one hardened block, ``comoe_d2d``, a strip that you
place between two core clusters with its north end at the die edge. It contains
eight hardened ordering slices (``comoe_slice``), 24 SRAMs and the PHY black box
(``comoe_phy``, 90 x 45 um, flush with the north edge). A compute die carries
four of these blocks, one for each neighbouring die. The ports and their
protocols are specified in the interface page, and the design behind them in
the specification.

Figures that rest on the SRAMs' typical-only views are estimates, and so are
figures of the top that rest on the slices' abstract views. The section "SRAM
estimates" at the end lists them. Figures that will change with the next build
of either level name the run that gave them.

Outline
-------

The outline below is fixed from the routed cell area of slice-11 at 52%
utilization of the slice's core less its SRAMs. The flow guide's "Slice size"
derives it, and the top floorplan's "Regions" section gives every region's
rows. The routed top of top-15, on the slice of slice-14 (both from the
release-1.1 run), measures 142.02 x 1,183.22 um.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Height (um)
     - Contents
   * - Inner end
     - 47.52
     - mesh port, AHB slave, reset synchronizer, clock entry, every signal pin
   * - Slices ``u_slice0`` to ``u_slice7``
     - 8 x 125.28
     - hard macros in R0, full width
   * - Channels, seven
     - 7 x 5.94
     - channel repeaters, repair buffers and the ties of ``slice_index``
   * - PHY end
     - 38.88
     - PHY interface, RX steering, egress scheduler, VN arbiter
   * - PHY keep-out
     - 8.00
     - no cells, rows or core grid
   * - PHY
     - 45.00
     - ``u_phy``, pins facing south
   * - Block
     - 1,183.20
     - 142.02 um wide, 8.33:1

A slice is 142.02 x 125.28 um. You only need its outline to read the hand-off
GDS, because the slices are placed by the block itself.

Pins and keep-outs
~~~~~~~~~~~~~~~~~~

Every signal pin of the block is on the south edge, on M5, 0.48 um deep and
one per 0.144 um. The east and west sides and the north edge carry no signal
pin. The groups run west to east as follows (positions of top-14; top-15's
floorplan stage has the same inputs).

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports
   * - Mesh egress
     - ``mesh_out_flit``, ``mesh_out_valid``, ``mesh_out_crd_*``
   * - AHB-Lite
     - ``ahb_*``
   * - Clock
     - ``clk`` at x = 71.004 um, the M5 track nearest the middle
   * - Reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - Mesh ingress
     - ``mesh_ready``, ``mesh_in_crd_*``, ``mesh_in_valid``, ``mesh_in_flit``

The 634 pins take 91.3 um of the south edge. Place the mesh stop's ports for
this neighbour with its egress side to the west and its ingress side to the
east, so that no bus crosses another. The slice's own pins (north and south
edges, M3 and M5) are internal to the block and are listed in the flow guide's
"Pin plan".

The block uses every routing layer of the kit:

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
     - Left to the chip
   * - M1 to M7
     - signals and clock of the top, slices' own routing up to M6, grid straps
       on M5 to M7
     - nothing over the block
   * - M8
     - power straps, the PHY's VDDQ and VSS stripes
     - nothing over the block
   * - M9
     - power straps, block pins of ``VDD``, ``VSS`` and ``VDDQ``
     - bump connections only

No chip wiring can cross the block, so route around it through the channels
between the core clusters. Keep chip cells and metal outside the outline. The
PHY's own keep-out (8 um south of it, full width) and its obstruction of M1 to
M7 are inside the outline. The PHY's lane bumps and their package routing belong
to the PHY's own views and are not part of this block.

Hand-off views
--------------

You receive the block as the folder ``build/handoff/``, which ``make handoff
RUN=<run>`` builds from the routed databases of both levels. Each level has its
own folder, ``comoe_d2d/`` and ``comoe_slice/``, with the files below.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``<level>.gds``
     - the top contains the slice's layout in every slice instance; the SRAMs
       and the PHY are empty cells, so you merge their own GDS
   * - LEF
     - ``<level>.lef``
     - signal pins on the south edge of the top (north and south edges of the
       slice), supply pins ``VDD`` and ``VSS``, and ``VDDQ`` on the top
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - SS is 0.63 V and 100 C; paths through an SRAM are estimates
   * - Netlist
     - ``<level>.v``
     - Verilog of the routed database, scan stitched, without fill and tap
       cells
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - extracted from the routed database with the kit's rules, which have a
       single corner, so the three files hold the same parasitics
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - one file per mode, read onto the routed database at SS and written
       back with every port delay resolved, so it needs no other file

``comoe_phy/`` holds the PHY's LEF and Liberty at SS, TT and FF, its
simulation model ``comoe_phy.sv`` with the two packages that the model
imports, and ``comoe_phy.txt``, which lists the figures that the views were
written from. This project writes these views, because the PHY team has not
released its own. They model 150 ps setup and 30 ps hold on inputs at the PHY's
``clk``, 3 fF input load, outputs valid 280 ps after ``clk`` and held 60 ps,
with the drive of ``BUFx4_ASAP7_75t_R``, and 50 mW drawn from VDDQ. If the PHY
team's views differ, the block must be timed again.

``MANIFEST.txt`` lists every file with its level, view, corner or mode, size
and SHA-256, under the run and the commit of the checkout that made it, with
any file that differed from that commit. ``checks/`` holds the logs of the
checks below.

Clock reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port delay in the SDC counts from the clock at one register of the level
(``-reference_pin``), the one whose arrival is the mean over the level's
registers. The second line of each SDC names that register and gives its late
and early arrival after ``clk`` at SS. For the top of run top-15 in mode
``func`` the register is ``u_inner.u_mesh_ingress.entry_first[8]$_DFF_P_`` and
the arrivals are 810.1 ps and 715.1 ps. The budgets of 470 ps on the mesh
ports and 640 ps on AHB hold only if the mesh stop's and the AHB master's
registers are clocked at that arrival.

Note that the clock tree path in the top's Liberty (452.1 to 518.7 ps at SS in
top-15) follows the arrival at the slices' ``clk`` pins, not at the top's own
registers, which the clock reaches 742.5 to 783.6 ps after ``clk`` at SS
(midway between early and late arrival, route stage's report of top-15).
Do not balance the block's ``clk`` pin on it.

Checking the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` runs two checks and stops when either fails:

- Each SDC is read by a fresh OpenSTA session with the hand-off netlist and the
  Liberty views at SS. The check fails on any warning or error, such as an
  object that matches nothing, and on an SDC that sources another file.
- ``scripts/check_port_budgets.tcl`` reads only the top's hand-off LEF and SS
  Liberty into a fresh OpenROAD session, places the block in a one-instance
  wrapper and times every mesh and AHB pin against the specification's budgets
  of mode ``func``. The outside registers are clocked at the middle of the
  reference's early and late arrival, because the views cannot remove the
  pessimism of the clock path that the reference shares with the port
  registers. It prints one PASS or FAIL line per interface.

Pins without a path to or from a register have no timing arc in the views and
are counted but not timed. In top-14 these were ``mesh_in_flit[250:232]``,
``mesh_out_flit[247:232]`` and ``ahb_htrans[0]``; in top-15 they are 35 mesh
pins, of which the check prints the first twelve (``mesh_in_flit[250:239]``),
and ``ahb_htrans[0]``.

To check a copy of the folder, run this in it:

.. code-block:: bash

   grep -v '^#' MANIFEST.txt | awk '{print $5 "  " $6}' | sha256sum -c

The table gives the results on the routed top of run top-15 with the slice of
run slice-14 (release-1.1 run). Each check was also seen to fail on a bad input: the read-back on
the top's unresolved ``func`` SDC and on one with a reference pin that the
netlist lacks, and the port check on a Liberty in which ``ahb_hrdata[5]``
switches 300 ps later (AHB setup slack -252.5 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SDC read-back, ``comoe_slice``
     - ``func`` and ``shift`` read without warnings
   * - SDC read-back, ``comoe_d2d``
     - ``func`` and ``shift`` read without warnings
   * - Mesh budget, 470 ps in and out
     - PASS, setup slack 129.7 ps, hold slack 127.5 ps (524 pins)
   * - AHB budget, 640 ps in and out
     - PASS, setup slack 80.1 ps, hold slack 163.7 ps (90 pins)

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - What you connect
   * - Clock
     - ``clk``
     - the fabric clock, 850 MHz in ``func`` and 100 MHz in ``shift``
   * - Reset
     - ``rst_n``
     - the block reset, active low, asserted asynchronously; the block
       synchronizes its release
   * - Mesh ingress
     - ``mesh_in_*``, ``mesh_ready``
     - the mesh stop's output port for this neighbour
   * - Mesh egress
     - ``mesh_out_*``
     - the mesh stop's input port for this neighbour
   * - AHB-Lite
     - ``ahb_*``
     - a 32-bit slave port of the fabric-clock AHB; ``ahb_hready`` is the bus's
       HREADY and ``ahb_hreadyout`` the slave's
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - the chip's scan controller
   * - Supplies
     - ``VDD``, ``VSS``, ``VDDQ``
     - bumps directly above the block, see "Supplies and bumps"

Port budgets
~~~~~~~~~~~~

Every port is timed as driven by ``BUFx4_ASAP7_75t_R`` and loaded with 3 fF.
The budget is the part of the 1.176 ns cycle left to the outside: the sender's
clock to output and wire on an input, and wire and setup on an output. Each
delay counts from the reference register described under "Clock reference of
the port budgets" above.

.. list-table:: Ports of ``comoe_d2d``
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ps)
     - Output delay (ps)
   * - ``mesh_in_*``, ``mesh_out_*``, ``mesh_ready``
     - ``func``
     - 470
     - 470
   * - ``ahb_*``
     - ``func``
     - 640
     - 640
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``func``
     - 100
     - 100
   * - every port
     - ``shift``
     - 4,000
     - 4,000

Keep the mesh stop's and the AHB master's registers close to the south edge and
on a clock balanced with the block's reference register. In top-15 the mesh
budget passes with 129.7 ps of setup slack and the AHB budget with 80.1 ps, by
the hand-off check above.

The slices are timed against budgets of their own, which the top meets between
neighbouring slices and along the control nets. They matter to you only if you
time a slice on its own views. The figures are those of the slice's functional
SDC, with minimum delays of 20 ps on inputs and -20 ps on outputs.

.. list-table:: Ports of ``comoe_slice``
   :header-rows: 1

   * - Ports
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - Buses (``rxb_*``, ``egb_*``, ``igb_*``, ``txb_*``) and ``scan_in``,
       ``scan_out``
     - 741
     - 410
   * - Control nets in (``gnt_*``, ``link_active``, ``rst_n``, ``scan_en``,
       ``test_mode``)
     - 741
     - 
   * - Control nets out (``ntc_*``, ``txc_ret_*``, ``err_*``)
     - 
     - 741
   * - ``slice_index[2:0]``
     - 0, bound to 2,352 ps without a hold check
     - 

Clock
-----

``clk`` enters at the middle of the south edge and reaches every slice and
both ends through a tree of equal branches, the same nine buffers and the same
wire from the pin, as the top floorplan's "Clock tree" section describes. The slices and both ends are balanced against each other, so the
block's registers are clocked late after its pin. The table gives the figures of
top-15 (release-1.1 run) on its routed wires: the route stage's report, midway between early and
late arrival, which takes each slice as its ``clk`` pin plus one fixed latency
inside the slice, and ``make targets``, which averages the registers' own
arrivals through both levels.

.. list-table:: Clock arrival after the ``clk`` pin, top-15
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Registers of the top, the slices and the PHY pin, earliest to latest
       (route stage)
     - 735.6 to 783.6
     - 477.9 to 506.7
   * - Spread over them (route stage)
     - 48.0
     - 28.8
   * - Spread of the group means, slices and ends (``make targets``)
     - 28.5 (753.5 to 782.0)
     - 28.0 (490.8 to 518.8)
   * - Reference register of the port budgets, late and early (``func``)
     - 810.1, 715.1
     - 
   * - Clock tree path in the top's Liberty view
     - 452.1 to 518.7
     - 

The specification asks for the slices and ends within 30 ps, which top-15
meets at both corners (top-14: 25.4 ps at SS and 25.7 ps at FF). Balance the mesh stop's and the AHB master's clock on
the reference register's arrival, not on the Liberty view's clock tree path,
which follows the slices' ``clk`` pins.

Mesh stop
---------

The mesh stop must follow the credit rules of the interface page. In practice
this means:

- clear its counts of this port's credits while ``mesh_ready`` is low, and then
  wait for the initial credits (4 escape and 8 shared on the ingress),
- keep its credit loops running across a link restart, because the block
  returns every credit then too,
- advertise at least 16 egress credits for each channel. A stream of data
  messages on one channel needs 18, and every cycle that the mesh stop takes
  beyond returning a credit in the cycle after the flit needs one more,
- send an ingress flit only when it holds a credit for it. A flit sent without
  a credit is lost.

The block returns an ingress credit 2 cycles after its flit, so eight shared
credits carry one adaptive flit per cycle as long as the mesh stop sends on a
returned credit at most 6 cycles after the credit pulse. Each escape channel has
one ingress entry, so escape traffic alone moves at most one flit per channel in
2 cycles plus the mesh stop's time from credit pulse to flit.

AHB
---

Register accesses take no wait state. An access to the PHY window
(0x1000 to 0x1FFF) takes five wait states more than the PHY takes to answer,
which it does within 16 cycles, so at most 21. In the first 15 cycles after a
block reset or a scan shift the block starts no window access, so a transfer
then can wait up to 12 cycles more. A transfer that meets a block
reset waits with ``ahb_hreadyout`` low and is answered once reset ends, so no
transfer is lost, while IDLE transfers still get OKAY with no wait state. The
register map is in the interface page.

Reset and link restart
----------------------

A block reset loses every message in flight in the block, in both directions,
and the mesh side must time out its own requests. No error response is sent for
them. From the first rising edge of ``clk`` after ``rst_n`` falls until the
fourth after it rises, ``mesh_ready`` is low, the mesh port takes no flit, and
the PHY is held in reset, so the link drops on both dies. The far die sees a
link restart. It answers its own
outstanding requests to its mesh with error responses and discards what it had
queued.

A link restart without a block reset (a far-die reset, ``CTRL.LINK_EN``
cleared on either die, or a loss of the link in the PHY) keeps the block's
registers and its mesh credits. Outstanding requests of this die are answered
with an error response, messages still queued are discarded and counted in
``LINK_DROPS``, and requests among them get no answer. Late answers from before
the restart are dropped on both sides. Status bit ``FAR_CLEAR`` shows when this
die's late answers to the far die have all been discarded. Until then this die
withholds the credits that the far die needs to send it requests.

Scan
----

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted at 100 MHz in mode ``shift``. Chain ``i`` runs from the south edge
through ``scan_in[i]`` to ``scan_out[i]`` of every slice from 0 to 7, then
through its stripe of the top's own flops in both ends, and returns to the south
edge over the channel repeaters. Every flop is on a chain except the reset
synchronizer's two and a shift flag at each end, which ``scan_en`` sets
asynchronously so that the AHB slave and the PHY interface drop the chain data
in their registers after a shift. The PHY is off the chains, and while
``scan_en`` is high and for two cycles after it every PHY input is held low.

.. list-table::
   :header-rows: 1

   * - Segment
     - Flops per chain
   * - One slice (slice-19, 10,030 flops over eight chains)
     - 1,253 or 1,254
   * - Eight slices
     - 10,024 to 10,032
   * - The top's own flops, after slice 7 (top-21, 7,756 flops over eight chains)
     - 969 or 970
   * - Whole chain (scan-shift simulation of top-21)
     - 10,993 to 11,002

One load of a chain thus takes about 110 us at 100 MHz.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 1.176 ns
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - scan shift

``test_mode`` also bypasses the reset synchronizer and enables every clock gate,
so that scan controls reset and clocks directly. Only these two modes are
constrained and signed off. Capture cycles are not timed as a mode of their own.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Load
     - Bumps
   * - ``VDD``
     - 0.7 V
     - core logic and SRAMs
     - own 50 um grid over the slices, every 25 um row over both ends,
       stopping at the PHY's keep-out
   * - ``VSS``
     - 0
     - return of VDD and of the PHY
     - own 50 um grid, offset by 25 um from VDD, every 25 um row over both
       ends and the PHY
   * - ``VDDQ``
     - 0.7 V
     - the PHY
     - its own bumps over the PHY, alternating with VSS

The bump sites, their columns and rows, and the 16 um pad model are in the top
floorplan's "Bumps and static IR" section. The block's IR figures only hold for
that arrangement.

VDDQ is a separate net from its bumps to the PHY and never touches VDD metal, and
LVS checks that it stays separate. Do not join VDDQ to VDD anywhere on the chip.
VSS is shared, and the VSS straps over the PHY join its VSS pins to the core VSS
so that its return goes straight up to the nearest VSS bumps.

The block meets its static IR budget of 3% per rail from its bump sites
downward, shared as 1.0% inside each slice and 2.0% for the top's grid, because
the drops of the two levels add. VDDQ has only the top's 2.0%. Drop above the
bumps is outside this budget and is yours.

.. list-table:: Static IR drop per level, from the sign-off of slice-14 and top-15 (release-1.1 run)
   :header-rows: 1

   * - Rail
     - Slice, share 1.0% (slice-14)
     - Top, share 2.0% (top-15)
     - Sum, budget 3.0%
   * - ``VDD``
     - 0.41%
     - 1.10%
     - 1.51%
   * - ``VSS``
     - 0.38%
     - 1.11%
     - 1.50%
   * - ``VDDQ``
     - 
     - 0.39%
     - 0.39%

The top's figures load the PHY at 100 mW (see "Power") and rest on the SRAMs'
typical-only views, so they are estimates.

Power
-----

Power is taken from the sustained workload of the testbench (PHY latency 4,
typical corner, 1.176 ns), which sign-off's power check runs on each level's
final netlist with its extracted parasitics. The SRAMs are counted at the
specification's figures, 3.5 mW for each ``fakeram7_64x256`` and 1.5 mW for each
``fakeram_256x64``, so every figure with them is an estimate. The PHY is counted
at the 50 mW of its generated Liberty view, drawn from VDDQ. Currents are at
0.7 V.

.. list-table:: Power on the sustained workload, TT
   :header-rows: 1

   * - Level
     - Run (commit)
     - VDD cells (mW)
     - VDD SRAMs (mW, estimate)
     - VDDQ PHY (mW)
     - Total (mW)
     - VDD current (mA)
     - VDDQ current (mA)
   * - One slice
     - slice-14, release-1.1 run (6b77a61)
     - 12.67
     - 8.50
     - 
     - 21.17
     - 30.2
     - 
   * - Top's own logic
     - top-15, release-1.1 run (6b77a61)
     - 15.40
     - 
     - 50.04
     - 65.45
     - 22.0
     - 71.5
   * - Strip, top and eight slices
     - top-15 with 8 x slice-14
     - 116.75
     - 68.00
     - 50.04
     - 234.80
     - 263.9
     - 71.5

VSS carries the return of both rails, 335.4 mA. Sign-off's own totals differ
from the table in two ways. The slice's 28.46 mW (slice-14) counts each SRAM
at its Liberty power as well as at the specification's figure, which adds 7.29
mW. The top's 343.13 mW (top-15) already holds the eight slices at 28.46
mW each,
so they are not added again, and it counts the PHY at 100.04 mW, the view's
50.04 mW plus the 50 mW that the specification's limits add to ``comoe_phy``.
Sign-off's IR check uses these totals, so its drops are on the safe side. Every
figure of the table will change with the next build of its level.

To produce the table again, run this from the repository's root after a
sign-off run of each level:

.. code-block:: bash

   python3 scripts/power_report.py slice_14=build/signoff/comoe_slice top_15=build/signoff/comoe_d2d

The name before ``=`` is the run's name in the printout. The script reads each
run's ``report.json`` and ``power/`` folder and the SRAM and PHY figures of
``signoff/<level>.limits.toml``. It stops when a file, the power check or one
of its figures is missing, and when the top's total does not hold the given
slice run's figure exactly once per slice.

PHY
---

The block's views of ``comoe_phy`` are written by this project from the PHY's
stated figures, because the PHY team has not released its own. Its pins are all
on its south edge on M5, facing the PHY end, and the block times them as
follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing at the PHY's ``clk``
   * - Inputs (``tx_data``, ``rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``)
     - 150 ps setup, 30 ps hold, 3 fF load
   * - Outputs (``rx_data``, ``link_up``, ``reg_rdata``, ``reg_ack``)
     - valid 280 ps and held 60 ps after ``clk``, driven as
       ``BUFx4_ASAP7_75t_R``
   * - ``VDDQ``, ``VSS``
     - 50 mW from VDDQ, returned through VSS

If the PHY team's views differ from these figures, the block must be timed
again.

The PHY's latency from ``tx_data`` to the far die's ``rx_data`` must be at most
4 cycles of ``clk`` for one flit per cycle with any mix of messages over four
slices between two dies of this design. Single-flit traffic alone allows 8
cycles. A longer latency does not break the link, but throughput falls. With L
the latency, the far-die credit loop is 15 + 2L cycles, because each die returns
the credit of a flit that does not wait in its receive buffer 3 cycles after the
flit reached its ``rx_data``. Four slices then carry about 32/(15 + 2L) flits
per cycle of single-flit messages and 24/(15 + 2L) of data messages, at most 1.
At L = 7 a data stream reaches about 0.83 flit per cycle in the reference model.
The PHY team has not stated L yet.

Protocol requirements
---------------------

The far die's home must answer every request from this die without waiting for
a snoop that it has sent to this die, for example with a retry response on a
conflict. A far-die snoop waits in this block behind outstanding local requests
to the same line, so a home that holds a request until its snoop is answered
deadlocks the link. Every request must get exactly one answer, with the
transaction id that the block gave it and opcode bit 3 clear.

The order that the block keeps at the mesh egress (a snoop leaves after the
answer to an earlier same-line request of this die) only helps the requester if
the mesh keeps that order on the way to it. The mesh must deliver a snoop to a
requester after any answer that left this block's mesh egress before it for the
same requester.

SRAM estimates
--------------

Both SRAM macros have a typical view only. Their timing carries twice the
cells' derate, and their power is the specification's figure. These figures of
the block therefore rest on them and are estimates:

- every timing path through an SRAM, in the slice's Liberty views and in the
  slack figures of both levels,
- the SRAM power in "Power" (68 mW for the block) and every total that holds it,
- the static IR drop of both levels, which sign-off computes at that power,
- the top's clock, timing and IR figures, which see each slice through its
  abstract and Liberty views.

Status
------

The slice is signed off (slice-14: SIGNOFF PASS in the release-1.1 run, with
``--record`` and with ``--release``). The top (top-15) is routed on the slice's
final views and passes every check of its sign-off but one, so it is not
signed off: its whole run ends in SIGNOFF OPEN with the sustained workload
open. The README's table of targets and the runs table give every figure with
its run. The misses that concern you are these:

- the sustained workload at 0.9905 flit per cycle out against 1.0,
- the cell count of 359,570 against about 174,000,
- flat timing across both levels, which misses hold at FF in mode ``func`` by
  2.3 ps on 11 endpoints (three paths from the top's flops into the slices'
  bus input registers and one scan hop inside each slice), while each level's
  own sign-off meets hold; setup, and hold at SS and in mode ``shift``, are
  met. If you time the block flat, expect these.

The outline's derivation names slice-11, whose cell area fixed it; every other
section gives the figures of the release-1.1 run (top-15 and slice-14) but the
pin positions, which are those of top-14.

The PHY's latency and the mesh stop's egress credit count are open requirements
on the PHY and mesh teams.
