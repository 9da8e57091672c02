// TX buffer ports for equivalence

// The walk's set is read only while its walk is pending, so compare it only then.
module tx_buffer_ports (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic [2:0]      slice_index,
  input  logic            epoch,
  input  logic            accept,
  input  logic            draining,
  input  logic            reserve_enable,
  input  logic            clear,
  input  logic            write_valid,
  input  logic [255:0]    write_flit,
  input  logic            gnt_valid,
  input  logic [2:0]      gnt_slice,
  input  logic [2:0]      gnt_chan,
  output logic [13:0]     walk_set_used,
  input  logic [3:0]      walk_free,
  output logic [1:0]      reserve_valid,
  output logic [1:0]      reserve_way,
  output logic            alloc_valid,
  output logic [6:0]      alloc_set,
  output logic            alloc_way,
  output logic [9:0]      alloc_ptag,
  output logic [63:0]     alloc_word,
  output logic            insert_valid,
  output logic [255:0]    insert_flit,
  output logic [7:0]      ntc_tx,
  output logic            txc_ret_valid,
  output logic [2:0]      txc_ret_chan
);

  logic [13:0] walk_set;

  comoe_tx_buffer u_buffer (.*);

  assign walk_set_used = walk_set & {{7{u_buffer.walk_pending[1]}}, {7{u_buffer.walk_pending[0]}}};

endmodule

// Model a clock gate as a gate on the clock, so that its enable is a compared point. The equivalence passes step
// every flop in every cycle, which is sound here because a gated flop's data, enable and state are all compared.
module comoe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_mode);

endmodule
