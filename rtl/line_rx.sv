// Receive port registers, row tracking and the rx word FIFO
//
// Framer words are registered, the first word after each FEC gap is marked as
// overhead (word 0 of its row), and the words are written into an 8-deep FIFO
// whose storage runs on otn_rx_clk. Payload words are written only while the
// core's data enable, taken at the last frame pulse, is high, but a row of the
// wrong length leaves a word that fails the demapper's row check either way.
// The core reads the FIFO show-ahead through Gray pointers. Each side takes only its own
// reset. The other side's reset comes in as a synchronized level that blocks
// and then clears this side, and the pointers pass one stage more, so the
// block is always in place first.
module line_rx (
  input  logic         otn_rx_clk,
  input  logic         otn_rx_rst_n,
  input  logic [127:0] otn_rx_data,
  input  logic         otn_rx_valid,
  input  logic         otn_rx_fp,
  input  logic         test_mode,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         data_enable,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_fp,
  output logic         word_ovh,
  input  logic         word_pop,
  output logic         line_down
);

  import odusar_pkg::*;

  localparam int DEPTH        = 8;
  localparam int INDEX_BITS   = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS   = 130;

  // Line side signals
  logic                    line_rst_n;
  logic                    line_up;
  logic                    core_up_sync;
  logic                    line_run;
  logic [127:0]            port_data;
  logic                    port_valid;
  logic                    port_fp;
  logic                    after_gap;
  logic [7:0]              row_word;
  logic                    row_short;
  logic                    row_long;
  logic                    row_aligned;
  logic                    overhead;
  logic                    entry_overhead;
  logic                    data_enable_sync;
  logic                    frame_data_enable;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    fifo_full;
  logic                    write_enable;
  logic [ENTRY_BITS-1:0]   storage [DEPTH];

  // Core side signals
  logic                    core_up;
  logic                    line_up_sync;
  logic                    core_run;
  logic                    data_enable_core;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    fifo_empty;
  logic                    head_valid;
  logic [ENTRY_BITS-1:0]   head;
  logic                    head_pop;
  logic                    head_load;

  // Line reset
  reset_sync u_line_reset_sync (
    .clk       (otn_rx_clk),
    .rst_n_in  (otn_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (line_rst_n)
  );

  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_up <= 1'b0;
    end else begin
      line_up <= 1'b1;
    end
  end

  // Core state and pointers into the line domain
  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk      (otn_rx_clk),
    .rst_n    (line_rst_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  sync_bits #(.WIDTH(POINTER_BITS), .STAGES(3)) u_read_gray_sync (
    .clk      (otn_rx_clk),
    .rst_n    (line_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_data_enable_sync (
    .clk      (otn_rx_clk),
    .rst_n    (line_rst_n),
    .async_in (data_enable_core),
    .sync_out (data_enable_sync)
  );

  assign line_run = line_up & core_up_sync;

  // Port registers
  always_ff @(posedge otn_rx_clk) begin
    port_data <= otn_rx_data;
  end

  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      port_valid <= 1'b0;
      port_fp <= 1'b0;
    end else begin
      port_valid <= otn_rx_valid;
      port_fp <= otn_rx_fp & otn_rx_valid;
    end
  end

  // Word 0 of a row follows the FEC gap. It is not counted from the frame
  // pulse, so that the demapper's row check finds a row of the wrong length
  // where it ends rather than at the next frame pulse.
  assign overhead = port_fp | after_gap;

  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      after_gap <= 1'b1;
    end else begin
      after_gap <= ~port_valid;
    end
  end

  // Row length, for rows whose payload is not written. The 239th payload
  // word of a long row is written anyway, and word 0 after a short row is
  // written as payload, so that the demapper's row check still fails.
  assign row_short = after_gap & row_aligned & (row_word < 8'(ROW_WORDS - 1));
  assign row_long = ~after_gap & (row_word == 8'(ROW_WORDS - 1));
  assign entry_overhead = overhead & ~(row_short & ~frame_data_enable);

  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      row_word <= 8'd0;
    end else if (port_valid) begin
      row_word <= after_gap ? 8'd0 : row_word + 8'd1;
    end
  end

  // Alignment at the first frame pulse
  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      row_aligned <= 1'b0;
    end else if (port_valid && port_fp) begin
      row_aligned <= 1'b1;
    end
  end

  // Data enable, changed only at a frame pulse
  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      frame_data_enable <= 1'b0;
    end else if (!line_run) begin
      frame_data_enable <= 1'b0;
    end else if (port_valid && port_fp) begin
      frame_data_enable <= data_enable_sync;
    end
  end

  // FIFO write
  assign fifo_full = write_gray == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2],
                                    read_gray_sync[POINTER_BITS-3:0]};
  assign write_enable = line_run & port_valid & (row_aligned | port_fp) & (overhead | frame_data_enable | row_long) & ~fifo_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge otn_rx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!line_run) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge otn_rx_clk) begin
    if (write_enable) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= {port_fp, entry_overhead, port_data};
    end
  end

  // Core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      data_enable_core <= 1'b0;
    end else begin
      core_up <= 1'b1;
      data_enable_core <= data_enable;
    end
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) u_line_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (line_up),
    .sync_out (line_up_sync)
  );

  sync_bits #(.WIDTH(POINTER_BITS), .STAGES(3)) u_write_gray_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign core_run = core_up & line_up_sync;
  assign line_down = ~core_run;

  // Show-ahead head register
  assign fifo_empty = write_gray_sync == read_gray;
  assign head_pop = word_pop & head_valid;
  assign head_load = ~fifo_empty & (~head_valid | word_pop);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (!core_run) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (head_load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  // Storage is read only where the synchronized write pointer shows the entry written
  always_ff @(posedge clk) begin
    if (core_run && head_load) begin
      head <= storage[read_pointer[INDEX_BITS-1:0]];
    end
  end

  assign word_valid = head_valid & core_run;
  assign word_fp = head[129];
  assign word_ovh = head[128];
  assign word_data = head[127:0];

endmodule
