// APB3 requester for the tests
`timescale 1ns / 1ps
module apb_master (
  input  logic        clk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import odusar_tb_pkg::*;

  int  wait_limit = 200;
  int  last_waits = 0;
  bit  busy = 0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  // One transfer; the setup phase starts at the next rising edge
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] value,
                          output logic [31:0] read_value, output bit error);
    int waits;
    while (busy) @(posedge clk);
    busy = 1;
    @(posedge clk);
    paddr <= #1 address;
    pwrite <= #1 write;
    pwdata <= #1 write ? value : 32'h0;
    psel <= #1 1;
    penable <= #1 0;
    @(posedge clk);
    penable <= #1 1;
    waits = 0;
    do begin
      @(posedge clk);
      if (pready !== 1'b1) waits++;
    end while (pready !== 1'b1 && waits < wait_limit);
    if (waits >= wait_limit) fail($sformatf("APB %s of %03x: no pready in %0d cycles", write ? "write" : "read",
                                            address, waits));
    read_value = prdata;
    error = (pslverr === 1'b1);
    if (!write && !error && ^prdata === 1'bx) fail($sformatf("APB read of %03x returned unknown bits", address));
    last_waits = waits;
    psel <= #1 0;
    penable <= #1 0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    transfer(address, 1, value, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit error);
    transfer(address, 0, 32'h0, value, error);
  endtask

  // Checked forms
  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    bit error;
    write(address, value, error);
    if (error) fail($sformatf("APB write of %08x to %03x ended with PSLVERR", value, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value);
    bit error;
    read(address, value, error);
    if (error) fail($sformatf("APB read of %03x ended with PSLVERR", address));
  endtask

endmodule
