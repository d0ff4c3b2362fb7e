// Assembly buffer: 256 words of 128 bits in four 32-bit lanes, read data registered beside each macro
module assembly_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  localparam int LANES = 4;

  logic read_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_en;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] macro_data;
    logic [31:0] lane_q;

    sram_256x32 u_sram (
      .write_clk  (clk),
      .write_en   (write_en),
      .write_mask (4'hF),
      .write_addr (write_addr),
      .write_data (write_data[32*lane +: 32]),
      .read_clk   (clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (macro_data)
    );

    // The macro drives its data after the falling edge; take it on the next rising edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else if (read_pending_q) begin
        lane_q <= macro_data;
      end
    end

    assign read_data[32*lane +: 32] = lane_q;
  end

endmodule
