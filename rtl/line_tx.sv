// Tx word FIFO, transmit slot timing and port registers
//
// The mapper writes frame words into a 16-deep FIFO whose storage runs on the
// core clock; otn_tx_clk reads it through Gray pointers and sends rows of 239
// words with 16 idle cycles between them. The slot timing starts at a word
// with the frame-pulse flag once enough words are queued, and it starts again
// whenever the flags of a word disagree with its slot. Each side takes only
// its own reset and sees the other side's through a synchronizer, which blocks
// and clears the FIFO before any pointer change of that reset arrives.
module line_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_write,
  input  logic [127:0] word_data,
  input  logic         word_fp,
  input  logic         word_ovh,
  output logic [4:0]   fifo_free,
  output logic         line_down,
  output logic         underrun,
  input  logic         otn_tx_clk,
  input  logic         otn_tx_rst_n,
  input  logic         test_mode,
  output logic [127:0] otn_tx_data,
  output logic         otn_tx_valid,
  output logic         otn_tx_fp
);

  import odusar_pkg::*;

  localparam int DEPTH        = 16;
  localparam int INDEX_BITS   = 4;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS   = 130;

  // Words queued before a frame starts: the refill loop takes at most 10 reads
  localparam int START_WORDS  = 12;

  typedef enum logic [1:0] {
    HUNT,
    WAIT,
    SEND
  } line_state_t;

  // Core side signals
  logic                    core_up;
  logic                    line_up_sync;
  logic                    core_run;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] fill_next;
  logic                    fifo_full;
  logic                    write_enable;
  logic [ENTRY_BITS-1:0]   storage [DEPTH];
  logic                    underrun_toggle_sync;
  logic                    underrun_toggle_seen;

  // Line side signals
  logic                    line_rst_n;
  logic                    line_up;
  logic                    core_up_sync;
  logic                    line_run;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    fifo_empty;
  logic                    start_level;
  logic [ENTRY_BITS-1:0]   head;
  logic                    head_fp;
  logic                    head_ovh;
  line_state_t             state;
  logic [7:0]              slot;
  logic [1:0]              row;
  logic                    slot_valid;
  logic                    slot_fp;
  logic                    slot_ovh;
  logic                    slot_match;
  logic                    read_enable;
  logic                    underrun_toggle;

  // Core side state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) u_line_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (line_up),
    .sync_out (line_up_sync)
  );

  sync_bits #(.WIDTH(POINTER_BITS), .STAGES(3)) u_read_gray_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_underrun_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (underrun_toggle),
    .sync_out (underrun_toggle_sync)
  );

  assign core_run = core_up & line_up_sync;
  assign line_down = ~core_run;

  // FIFO write
  assign fifo_full = write_gray == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2],
                                    read_gray_sync[POINTER_BITS-3:0]};
  assign write_enable = core_run & word_write & ~fifo_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!core_run) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= {word_fp, word_ovh, word_data};
    end
  end

  // Free entries, counting this cycle's write and the reads seen so far
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_binary
    assign read_pointer_sync[i] = ^read_gray_sync[POINTER_BITS-1:i];
  end

  assign fill_next = write_pointer_next - read_pointer_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_free <= '0;
    end else if (!core_run) begin
      fifo_free <= '0;
    end else begin
      fifo_free <= 5'(DEPTH) - fill_next;
    end
  end

  // Underrun pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_toggle_seen <= 1'b0;
      underrun <= 1'b0;
    end else begin
      underrun_toggle_seen <= underrun_toggle_sync;
      underrun <= core_run & (underrun_toggle_sync ^ underrun_toggle_seen);
    end
  end

  // Line reset
  reset_sync u_line_reset_sync (
    .clk       (otn_tx_clk),
    .rst_n_in  (otn_tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (line_rst_n)
  );

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_up <= 1'b0;
    end else begin
      line_up <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk      (otn_tx_clk),
    .rst_n    (line_rst_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  sync_bits #(.WIDTH(POINTER_BITS), .STAGES(3)) u_write_gray_sync (
    .clk      (otn_tx_clk),
    .rst_n    (line_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign line_run = line_up & core_up_sync;

  // Queue level for a frame start
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_binary
    assign write_pointer_sync[i] = ^write_gray_sync[POINTER_BITS-1:i];
  end

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      start_level <= 1'b0;
    end else begin
      start_level <= (write_pointer_sync - read_pointer) >= POINTER_BITS'(START_WORDS);
    end
  end

  // Head of the FIFO, valid where the synchronized write pointer shows it written
  assign fifo_empty = write_gray_sync == read_gray;
  assign head = storage[read_pointer[INDEX_BITS-1:0]];
  assign head_fp = head[129];
  assign head_ovh = head[128];

  // Slot timing
  assign slot_valid = slot < 8'(ROW_WORDS);
  assign slot_ovh = slot == 8'd0;
  assign slot_fp = slot_ovh & (row == 2'd0);
  assign slot_match = (head_fp == slot_fp) & (head_ovh == slot_ovh);

  always_comb begin
    read_enable = 1'b0;
    if (line_run && !fifo_empty) begin
      case (state)
        HUNT:    read_enable = ~head_fp;
        SEND:    read_enable = slot_valid & (slot_match | ~head_fp);
        default: read_enable = 1'b0;
      endcase
    end
  end

  assign read_pointer_next = read_pointer + POINTER_BITS'(read_enable);

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!line_run) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      state <= HUNT;
      slot <= 8'd0;
      row <= 2'd0;
    end else if (!line_run) begin
      state <= HUNT;
      slot <= 8'd0;
      row <= 2'd0;
    end else begin
      case (state)
        HUNT: begin
          if (!fifo_empty && head_fp) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (start_level) begin
            state <= SEND;
            slot <= 8'd0;
            row <= 2'd0;
          end
        end
        SEND: begin
          if (slot_valid && !fifo_empty && !slot_match) begin
            state <= HUNT;
          end else if (slot == 8'(LINE_ROW_CYCLES - 1)) begin
            slot <= 8'd0;
            row <= row + 2'd1;
          end else begin
            slot <= slot + 8'd1;
          end
        end
        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

  // Underrun: an empty FIFO in a valid slot sends a zero word
  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (!line_run) begin
      underrun_toggle <= 1'b0;
    end else if (state == SEND && slot_valid && fifo_empty) begin
      underrun_toggle <= ~underrun_toggle;
    end
  end

  // Port registers
  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      otn_tx_data <= '0;
      otn_tx_valid <= 1'b0;
      otn_tx_fp <= 1'b0;
    end else if (line_run && state == SEND && slot_valid && (fifo_empty || slot_match)) begin
      otn_tx_data <= fifo_empty ? 128'd0 : head[127:0];
      otn_tx_valid <= 1'b1;
      otn_tx_fp <= slot_fp;
    end else begin
      otn_tx_data <= '0;
      otn_tx_valid <= 1'b0;
      otn_tx_fp <= 1'b0;
    end
  end

endmodule
