// Tx word FIFO, transmit slot timing and port registers
//
// The mapper writes frame words into a 16-deep FIFO whose storage runs on the
// core clock, each word behind its own clock gate; otn_tx_clk reads it through Gray pointers and sends rows of 239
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

  // Words queued before a frame starts: the refill loop takes at most 11 reads
  localparam int START_WORDS  = 13;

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
  logic [POINTER_BITS-1:0] free_now;
  logic [POINTER_BITS-1:0] free_after_write;
  logic                    fifo_full;
  logic                    write_enable;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage;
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
  line_state_t             state_next;
  logic [7:0]              slot;
  logic [7:0]              slot_next;
  logic [1:0]              row;
  logic [1:0]              row_next;
  logic                    slot_valid;
  logic                    slot_fp;
  logic                    slot_ovh;
  logic                    slot_match;
  logic                    head_valid;
  logic                    head_pop;
  logic                    head_load;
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
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!core_run) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // FIFO storage, a clock gate for each word: a word's registers see a clock
  // edge only when the word is written, because the mapper writes frame words
  // even while no path is provisioned and the storage would otherwise take
  // most of the idle power
  logic [DEPTH-1:0] word_enable;
  logic [DEPTH-1:0] word_clk;

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    assign word_enable[w] = write_enable && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(w));

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable[w]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      storage[w] <= {word_fp, word_ovh, word_data};
    end
  end

  // Free entries, counting this cycle's write and the reads seen so far
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_binary
    assign read_pointer_sync[i] = ^read_gray_sync[POINTER_BITS-1:i];
  end

  assign free_now = 5'(DEPTH) - (write_pointer - read_pointer_sync);
  assign free_after_write = free_now - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_free <= '0;
    end else if (!core_run) begin
      fifo_free <= '0;
    end else if (write_enable) begin
      fifo_free <= free_after_write;
    end else begin
      fifo_free <= free_now;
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

  // Queue level for a frame start, the head register included
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_binary
    assign write_pointer_sync[i] = ^write_gray_sync[POINTER_BITS-1:i];
  end

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      start_level <= 1'b0;
    end else begin
      start_level <= (write_pointer_sync - read_pointer) >= POINTER_BITS'(START_WORDS - 1);
    end
  end

  // Slot timing; the slot flags are registered with the slot count
  assign head_fp = head[129];
  assign head_ovh = head[128];
  assign slot_match = (head_fp == slot_fp) & (head_ovh == slot_ovh);

  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      case (state)
        HUNT:    head_pop = ~head_fp;
        SEND:    head_pop = slot_valid & (slot_match | ~head_fp);
        default: head_pop = 1'b0;
      endcase
    end
  end

  // Show-ahead head register, loaded only where the synchronized write pointer shows the entry written
  assign fifo_empty = write_gray_sync == read_gray;
  assign head_load = ~fifo_empty & (~head_valid | head_pop);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (!line_run) begin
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

  always_ff @(posedge otn_tx_clk) begin
    if (line_run && head_load) begin
      head <= storage[read_pointer[INDEX_BITS-1:0]];
    end
  end

  // Line state
  always_comb begin
    state_next = state;
    slot_next = slot;
    row_next = row;
    case (state)
      HUNT: begin
        if (head_valid && head_fp) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (start_level) begin
          state_next = SEND;
          slot_next = 8'd0;
          row_next = 2'd0;
        end
      end
      SEND: begin
        if (slot_valid && head_valid && !slot_match) begin
          state_next = HUNT;
        end else if (slot == 8'(LINE_ROW_CYCLES - 1)) begin
          slot_next = 8'd0;
          row_next = row + 2'd1;
        end else begin
          slot_next = slot + 8'd1;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      state <= HUNT;
      slot <= 8'd0;
      row <= 2'd0;
      slot_valid <= 1'b1;
      slot_ovh <= 1'b1;
      slot_fp <= 1'b1;
    end else if (!line_run) begin
      state <= HUNT;
      slot <= 8'd0;
      row <= 2'd0;
      slot_valid <= 1'b1;
      slot_ovh <= 1'b1;
      slot_fp <= 1'b1;
    end else begin
      state <= state_next;
      slot <= slot_next;
      row <= row_next;
      slot_valid <= slot_next < 8'(ROW_WORDS);
      slot_ovh <= slot_next == 8'd0;
      slot_fp <= (slot_next == 8'd0) && (row_next == 2'd0);
    end
  end

  // Underrun: no word for a valid slot sends a zero word
  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      underrun_toggle <= 1'b0;
    end else if (!line_run) begin
      underrun_toggle <= 1'b0;
    end else if (state == SEND && slot_valid && !head_valid) begin
      underrun_toggle <= ~underrun_toggle;
    end
  end

  // Port registers
  always_ff @(posedge otn_tx_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      otn_tx_data <= '0;
      otn_tx_valid <= 1'b0;
      otn_tx_fp <= 1'b0;
    end else if (line_run && state == SEND && slot_valid && (!head_valid || slot_match)) begin
      otn_tx_data <= head_valid ? head[127:0] : 128'd0;
      otn_tx_valid <= 1'b1;
      otn_tx_fp <= slot_fp;
    end else begin
      otn_tx_data <= '0;
      otn_tx_valid <= 1'b0;
      otn_tx_fp <= 1'b0;
    end
  end

endmodule
