// Transmit jitter buffer: 8 x 512x32 macros as 1,024 words of 128 bits
module jitter_buffer (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         rst_n,

  // Port 0, depacketizer writes
  input  logic         write_en,
  input  logic [2:0]   write_path,
  input  logic [6:0]   write_word,
  input  logic [127:0] write_data,

  // Port 1, mapper reads; data four cycles after the request
  input  logic         read_en,
  input  logic [2:0]   read_path,
  input  logic [6:0]   read_word,
  output logic [127:0] read_data
);

  localparam int BANKS = 2;
  localparam int LANES = 4;

  // Write data, one register per lane beside the lane's two macros
  logic [LANES-1:0][31:0] lane_write_data;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_data <= '0;
    end else if (write_en) begin
      lane_write_data <= write_data;
    end
  end

  // Read bank of the last request, for the bank select
  logic       read_bank_d1;
  logic       read_bank_d2;
  logic       read_bank_d3;
  logic       read_en_d1;
  logic       read_en_d2;
  logic       read_en_d3;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_d1 <= 1'b0;
      read_en_d2 <= 1'b0;
      read_en_d3 <= 1'b0;
      read_bank_d1 <= 1'b0;
      read_bank_d2 <= 1'b0;
      read_bank_d3 <= 1'b0;
    end else begin
      read_en_d1 <= read_en;
      read_en_d2 <= read_en_d1;
      read_en_d3 <= read_en_d2;
      read_bank_d1 <= read_path[2];
      read_bank_d2 <= read_bank_d1;
      read_bank_d3 <= read_bank_d2;
    end
  end

  logic [BANKS-1:0][LANES-1:0][31:0] lane_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar r = 0; r < LANES; r++) begin : g_lane

      // Address and enable registers at the macro's address corner
      logic       macro_write_en;
      logic [8:0] macro_write_addr;
      logic       macro_read_en;
      logic [8:0] macro_read_addr;
      logic [31:0] macro_read_data;

      always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
          macro_write_en <= 1'b0;
          macro_write_addr <= '0;
        end else begin
          macro_write_en <= write_en && (write_path[2] == 1'(b));
          if (write_en) begin
            macro_write_addr <= {write_path[1:0], write_word};
          end
        end
      end

      always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          macro_read_en <= 1'b0;
          macro_read_addr <= '0;
        end else begin
          macro_read_en <= read_en && (read_path[2] == 1'(b));
          if (read_en) begin
            macro_read_addr <= {read_path[1:0], read_word};
          end
        end
      end

      sram_512x32 u_sram (
        .write_clk  (write_clk),
        .write_en   (macro_write_en),
        .write_mask (4'b1111),
        .write_addr (macro_write_addr),
        .write_data (lane_write_data[r]),
        .read_clk   (read_clk),
        .read_en    (macro_read_en),
        .read_addr  (macro_read_addr),
        .read_data  (macro_read_data)
      );

      // Lane register beside the macro: takes the data that followed the falling edge
      always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_read_data[b][r] <= '0;
        end else if (read_en_d2 && (read_bank_d2 == 1'(b))) begin
          lane_read_data[b][r] <= macro_read_data;
        end
      end

    end
  end

  // Bank select
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      if (read_en_d3) begin
        read_data <= read_bank_d3 ? lane_read_data[1] : lane_read_data[0];
      end
    end
  end

endmodule
