// AHB-Lite master

module comoe_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import comoe_tb_pkg::*;

  transfer_t pending[$];
  result_t   results[$];
  transfer_t address_xfer;
  transfer_t data_xfer;
  bit        address_active = 1'b0;
  bit        data_active = 1'b0;
  int        data_waits = 0;
  longint    address_cycle = 0;
  bit        error_first = 1'b0;
  // an idle bus that keeps this slave selected with IDLE transfers
  bit        select_idle = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  always @(posedge clk) begin
    automatic bit ready = hready === 1'b1;
    if (ready) begin
      // data phase ends
      if (data_active) begin
        if (hresp === 1'b1 && !error_first)
          fail($sformatf("AHB: ERROR response to %h without its first cycle", data_xfer.addr));
        results.push_back('{request: data_xfer, rdata: hrdata, error: hresp === 1'b1, waits: data_waits,
                            issued: address_cycle, done: cycle});
        data_active = 1'b0;
      end

      // address phase taken
      if (address_active) begin
        data_xfer = address_xfer;
        data_active = 1'b1;
        data_waits = 0;
        hwdata <= address_xfer.write ? address_xfer.wdata : 32'h0;
        address_active = 1'b0;
      end

      // next address phase
      if (pending.size() > 0) begin
        address_xfer = pending.pop_front();
        address_active = 1'b1;
        address_cycle = cycle + 1;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_xfer.addr;
        hwrite <= address_xfer.write;
        hsize <= address_xfer.size;
      end else begin
        hsel <= select_idle;
        htrans <= 2'b00;
      end
      error_first = 1'b0;
    end else begin
      if (data_active) begin
        data_waits++;
        if (hresp === 1'b1)
          error_first = 1'b1;
      end
    end
  end

  // queue transfers and wait for all their results
  task automatic run(input transfer_t list[$], output result_t out[$]);
    int count;
    count = list.size();
    results.delete();
    foreach (list[i])
      pending.push_back(list[i]);
    while (results.size() < count)
      @(posedge clk);
    out = results;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output bit error);
    transfer_t list[$];
    result_t out[$];
    list.push_back('{write: 1'b0, addr: addr, size: 3'b010, wdata: 32'h0});
    run(list, out);
    data = out[0].rdata;
    error = out[0].error;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output bit error);
    transfer_t list[$];
    result_t out[$];
    list.push_back('{write: 1'b1, addr: addr, size: 3'b010, wdata: data});
    run(list, out);
    error = out[0].error;
  endtask

endmodule
