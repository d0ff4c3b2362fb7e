// One 512x32 macro: port 0 writes only, port 1 reads; read data follows the falling edge
module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] port0_data_unused;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (port0_data_unused),
    .clk1   (read_clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
