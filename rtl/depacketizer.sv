// Depacketizer: fab_rx packets into the paths' jitter-buffer regions
// The port register, packet framing and discard decisions run on the ungated
// clock, so that packets are checked and counted while the unit's gate is off.
// A header of a provisioned path reads its path's state, and two cycles later
// the sequence decision gives the region slot that its payload words are
// written to as they arrive. The decision takes effect at the packet's last
// word, or after the ODU-AIS fill of lost packets, while fab_rx_ready is low.
// A gap's fill and a resynchronization also stand when the packet turns out
// malformed.
module depacketizer
  import odusar_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                   clk_free,
  input  logic                   clk_unit,
  input  logic [PATHS-1:0]       clk_path,
  input  logic                   rst_n,

  input  logic [PATHS-1:0]       prov_tx,

  // Packets from the fabric
  input  logic [127:0]           fab_rx_data,
  input  logic                   fab_rx_valid,
  output logic                   fab_rx_ready,
  input  logic                   fab_rx_sop,
  input  logic                   fab_rx_eop,
  input  logic [4:0]             fab_rx_bytes,

  // Jitter-buffer port 0
  output logic                   jb_write_en,
  output logic [2:0]             jb_write_path,
  output logic [6:0]             jb_write_word,
  output logic [127:0]           jb_write_data,

  // Mapper
  output logic [PATHS-1:0][1:0]  buffer_state,
  output logic [PATHS-1:0][8:0]  write_pointer,
  output logic [PATHS-1:0]       read_load,
  output logic [PATHS-1:0]       read_move,
  output logic [8:0]             read_value,
  input  logic [PATHS-1:0][8:0]  read_pointer,
  input  logic [PATHS-1:0]       underflow,

  // Justification filter
  output logic [PATHS-1:0][8:0]  header_fill,

  // Status and clock requests
  output logic [PATHS-1:0]       pkt_accepted,
  output logic [PATHS-1:0]       pkt_lost,
  output logic [PATHS-1:0]       pkt_late,
  output logic [PATHS-1:0]       path_resync,
  output logic                   pkt_malformed,
  output logic                   pkt_discarded,
  output logic [PATHS-1:0]       running,
  output logic [PATHS-1:0][1:0]  state,
  output logic                   clock_request,
  output logic [PATHS-1:0]       path_request
);

  localparam logic [1:0] SYNC    = 2'd0;
  localparam logic [1:0] PREFILL = 2'd1;
  localparam logic [1:0] CENTRE  = 2'd2;
  localparam logic [1:0] RUN     = 2'd3;

  localparam logic [2:0] ACT_FIRST  = 3'd0;
  localparam logic [2:0] ACT_RESYNC = 3'd1;
  localparam logic [2:0] ACT_WRITE  = 3'd2;
  localparam logic [2:0] ACT_GAP    = 3'd3;
  localparam logic [2:0] ACT_LATE   = 3'd4;

  // Per-path state, kept in the path regions
  logic [PATHS-1:0][15:0] path_expected;
  logic [PATHS-1:0][4:0]  path_slot;
  logic [PATHS-1:0][1:0]  path_late;
  logic [PATHS-1:0][4:0]  path_centre_count;
  logic [PATHS-1:0][8:0]  path_fill_min;
  logic [PATHS-1:0][8:0]  path_fill_max;

  // Padded copies, indexed by a 3-bit path
  logic [7:0]             prov_any;
  logic [7:0]             prov_header;
  logic [7:0]             underflow_any;

  assign prov_any = 8'(prov_tx);
  assign underflow_any = 8'(underflow);

  // ---------------------------------------------------------------------
  // Port register and framing (clk_free)
  // ---------------------------------------------------------------------

  logic         ready;
  logic         take;
  logic         stall;
  logic         stall_next;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_sop;
  logic         port_eop;
  logic         port_whole;
  logic         consume;

  assign fab_rx_ready = ready;
  assign take = fab_rx_valid && ready;
  assign consume = port_valid && !stall;

  // A header takes a rising provisioning bit one cycle late. Accepted in the
  // first cycle, it would find the unit's gate, which the same bit starts,
  // still off on the edge that loads stage A.
  logic [PATHS-1:0] prov_tx_last;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      prov_tx_last <= '0;
    end else begin
      prov_tx_last <= prov_tx;
    end
  end

  assign prov_header = 8'(prov_tx & prov_tx_last);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      port_data <= '0;
      port_sop <= 1'b0;
      port_eop <= 1'b0;
      port_whole <= 1'b0;
    end else begin
      ready <= !stall_next;
      port_valid <= take || (port_valid && stall);
      if (take) begin
        port_data <= fab_rx_data;
        port_sop <= fab_rx_sop;
        port_eop <= fab_rx_eop;
        port_whole <= (fab_rx_bytes == 5'd16);
      end
    end
  end

  // A packet: header with sop, 16 payload words, eop on the last, 16 bytes each
  logic       in_packet;
  logic       skipping;
  logic [4:0] word_count;
  logic       last_due;
  logic       still_provisioned;
  logic [2:0] packet_path;
  logic       packet_accept;
  logic       header_ok;
  logic [2:0] header_path;
  logic       bad_word;
  logic       ev_header;
  logic       ev_payload;
  logic       ev_end;
  logic [1:0] malformed_events;
  logic       end_accepted;
  logic [1:0] malformed_pending;
  logic       cut;
  logic       discard_resync;
  logic [2:0] c_path;

  assign header_path = port_data[HDR_PATH_MSB-5 -: 3];
  assign header_ok = port_sop && port_whole && !port_eop
                  && (port_data[HDR_FORMAT_MSB -: 8] == PACKET_FORMAT)
                  && (port_data[HDR_PATH_MSB -: 8] < 8'(PATHS));
  assign bad_word = !port_whole || (port_eop != last_due);

  assign ev_header = consume && header_ok;
  assign ev_payload = consume && !port_sop && in_packet && !bad_word;
  assign ev_end = ev_payload && port_eop;
  assign end_accepted = packet_accept && still_provisioned;
  assign cut = consume && in_packet && (port_sop || bad_word);

  always_comb begin
    malformed_events = '0;
    if (consume) begin
      if (port_sop) begin
        malformed_events = 2'(in_packet) + 2'(!header_ok);
      end else if (in_packet) begin
        malformed_events = 2'(bad_word);
      end else begin
        malformed_events = 2'(!skipping);
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      skipping <= 1'b0;
      word_count <= '0;
      last_due <= 1'b0;
      packet_path <= '0;
      packet_accept <= 1'b0;
    end else if (consume) begin
      if (port_sop) begin
        in_packet <= header_ok;
        skipping <= !header_ok;
        word_count <= 5'd1;
        last_due <= 1'b0;
        packet_path <= header_path;
        packet_accept <= prov_header[header_path];
      end else if (in_packet) begin
        in_packet <= !bad_word && !port_eop;
        skipping <= bad_word;
        word_count <= word_count + 5'd1;
        last_due <= (word_count == 5'd15);
      end else begin
        skipping <= 1'b1;
      end
    end
  end

  // The path's provisioning, one cycle late, for the check at the packet's end
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      still_provisioned <= 1'b0;
    end else begin
      still_provisioned <= prov_any[packet_path];
    end
  end

  // Line event pulses; a sop that ends a short packet and starts a bad one counts twice
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      malformed_pending <= '0;
      pkt_malformed <= 1'b0;
      pkt_discarded <= 1'b0;
    end else begin
      pkt_malformed <= (malformed_pending != 2'd0) || (malformed_events != 2'd0);
      malformed_pending <= malformed_pending + malformed_events - 2'((malformed_pending != 2'd0) || (malformed_events != 2'd0));
      pkt_discarded <= ev_end && !end_accepted;
    end
  end

  // ---------------------------------------------------------------------
  // Stage A (clk_unit): the word and, for a header, its path's state
  // ---------------------------------------------------------------------

  logic         a_header;
  logic         a_payload;
  logic [3:0]   a_index;
  logic [127:0] a_data;
  logic [2:0]   a_path;
  logic [1:0]   a_state;
  logic [15:0]  a_expected;
  logic [4:0]   a_slot;
  logic [8:0]   a_read_pointer;
  logic [1:0]   a_late;
  logic         a_underflow;
  logic [1:0]   header_state;
  logic [15:0]  header_expected;
  logic [4:0]   header_slot;
  logic [8:0]   header_read_pointer;
  logic [1:0]   header_late;

  always_comb begin
    header_state = SYNC;
    header_expected = '0;
    header_slot = '0;
    header_read_pointer = '0;
    header_late = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (header_path == 3'(p)) begin
        header_state = state[p];
        header_expected = path_expected[p];
        header_slot = path_slot[p];
        header_read_pointer = read_pointer[p];
        header_late = path_late[p];
      end
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      a_header <= 1'b0;
      a_payload <= 1'b0;
      a_index <= '0;
      a_data <= '0;
      a_path <= '0;
      a_state <= '0;
      a_expected <= '0;
      a_slot <= '0;
      a_read_pointer <= '0;
      a_late <= '0;
      a_underflow <= 1'b0;
    end else begin
      a_header <= ev_header;
      a_payload <= ev_payload;
      a_index <= 4'(word_count - 5'd1);
      if (ev_header || ev_payload) begin
        a_data <= port_data;
      end
      if (ev_header) begin
        a_path <= header_path;
        a_state <= (discard_resync && (c_path == header_path)) ? SYNC : header_state;
        a_expected <= header_expected;
        a_slot <= header_slot;
        a_read_pointer <= header_read_pointer;
        a_late <= header_late;
        a_underflow <= underflow_any[header_path];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage B: sequence distance and the fill at the header
  // ---------------------------------------------------------------------

  logic         b_header;
  logic [2:0]   b_path;
  logic [1:0]   b_state;
  logic         b_start;
  logic [15:0]  b_sequence;
  logic [15:0]  b_distance;
  logic [8:0]   b_fill;
  logic [4:0]   b_slot;
  logic [4:0]   b_gap_slot;
  logic [1:0]   b_late;
  logic         b_fits_write;
  logic [3:0]   b_fits_gap;
  logic [8:0]   fill_at_header;
  logic [15:0]  sequence_in;
  logic [1:0]   distance_low;

  assign sequence_in = a_data[HDR_SEQ_MSB -: 16];
  assign distance_low = sequence_in[1:0] - a_expected[1:0];

  // The region's limit, 64 words wider in the centre state, where nothing is read
  logic signed [8:0] fit_limit;

  assign fit_limit = (a_state == CENTRE) ? 9'sd176 : 9'sd112;
  // Signed: in the centre state the read point may pass the write point
  assign fill_at_header = {a_slot, 4'd0} - a_read_pointer;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      b_header <= 1'b0;
      b_path <= '0;
      b_state <= '0;
      b_start <= 1'b0;
      b_sequence <= '0;
      b_distance <= '0;
      b_fill <= '0;
      b_slot <= '0;
      b_gap_slot <= '0;
      b_late <= '0;
      b_fits_write <= 1'b0;
      b_fits_gap <= '0;
    end else begin
      b_header <= a_header;
      if (a_header) begin
        b_path <= a_path;
        b_state <= a_underflow ? SYNC : a_state;
        b_start <= a_data[HDR_START_BIT];
        b_sequence <= sequence_in;
        b_distance <= sequence_in - a_expected;
        b_fill <= fill_at_header;
        b_slot <= a_slot;
        b_gap_slot <= a_slot + {3'b000, distance_low};
        b_late <= a_late;
        b_fits_write <= (signed'(fill_at_header) <= fit_limit);
        b_fits_gap[0] <= 1'b0;
        b_fits_gap[1] <= (signed'(fill_at_header) <= fit_limit - 9'sd16);
        b_fits_gap[2] <= (signed'(fill_at_header) <= fit_limit - 9'sd32);
        b_fits_gap[3] <= (signed'(fill_at_header) <= fit_limit - 9'sd48);
      end
    end
  end

  // Sequence decision, used at once for the first payload word's address
  logic [2:0] decision;
  logic [4:0] decision_slot;
  logic       distance_zero;
  logic       distance_late;
  logic       distance_gap;

  assign distance_zero = (b_distance == 16'd0);
  assign distance_late = b_distance[15];
  assign distance_gap = !b_distance[15] && (b_distance[14:2] == 13'd0) && (b_distance[1:0] != 2'd0);

  always_comb begin
    if (b_state == SYNC) begin
      decision = ACT_FIRST;
    end else if (b_start) begin
      decision = ACT_RESYNC;
    end else if (distance_zero) begin
      decision = b_fits_write ? ACT_WRITE : ACT_RESYNC;
    end else if (distance_late) begin
      decision = (b_late == 2'(JB_LATE_LIMIT - 1)) ? ACT_RESYNC : ACT_LATE;
    end else if (distance_gap) begin
      decision = ((b_state != PREFILL) && b_fits_gap[b_distance[1:0]]) ? ACT_GAP : ACT_RESYNC;
    end else begin
      decision = ACT_RESYNC;
    end
  end

  assign decision_slot = (decision == ACT_GAP) ? b_gap_slot : b_slot;

  // ---------------------------------------------------------------------
  // Stage C: the packet's decision, held to its end
  // ---------------------------------------------------------------------

  logic [2:0]   c_action;
  logic [1:0]   c_state;
  logic [4:0]   c_slot;
  logic [1:0]   c_lost;
  logic [15:0]  c_sequence;
  logic [8:0]   c_fill;
  logic [1:0]   c_late;
  logic         c_ready;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      c_action <= ACT_LATE;
      c_path <= '0;
      c_state <= '0;
      c_slot <= '0;
      c_lost <= '0;
      c_sequence <= '0;
      c_fill <= '0;
      c_late <= '0;
      c_ready <= 1'b0;
    end else begin
      c_ready <= b_header;
      if (b_header) begin
        c_action <= decision;
        c_path <= b_path;
        c_state <= b_state;
        c_slot <= decision_slot;
        c_lost <= b_distance[1:0];
        c_sequence <= b_sequence;
        c_fill <= b_fill;
        c_late <= b_late;
      end
    end
  end

  // Values that the packet's end writes, ready three cycles after the
  // decision: the path's centre record, then its new extremes, then the rest
  logic         m_ready;
  logic [4:0]   m_centre_count;
  logic [8:0]   m_fill_min;
  logic [8:0]   m_fill_max;
  logic         n_ready;
  logic [8:0]   n_fill_min;
  logic [8:0]   n_fill_max;
  logic [9:0]   n_move_limit;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      m_ready <= 1'b0;
      m_centre_count <= '0;
      m_fill_min <= '0;
      m_fill_max <= '0;
    end else begin
      m_ready <= c_ready;
      if (c_ready) begin
        m_centre_count <= '0;
        m_fill_min <= '0;
        m_fill_max <= '0;
        for (int p = 0; p < PATHS; p++) begin
          if (c_path == 3'(p)) begin
            m_centre_count <= path_centre_count[p];
            m_fill_min <= path_fill_min[p];
            m_fill_max <= path_fill_max[p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      n_ready <= 1'b0;
      n_fill_min <= '0;
      n_fill_max <= '0;
      n_move_limit <= '0;
    end else begin
      n_ready <= m_ready;
      if (m_ready) begin
        n_fill_min <= (signed'(c_fill) < signed'(m_fill_min)) ? c_fill : m_fill_min;
        n_fill_max <= (signed'(c_fill) > signed'(m_fill_max)) ? c_fill : m_fill_max;
        n_move_limit <= {c_fill[8], c_fill} + {4'b0000, c_lost, 4'd0} - 10'(JB_CENTRE_WORDS);
      end
    end
  end

  logic [2:0]   k_action;
  logic [1:0]   k_state;
  logic [15:0]  k_expected;
  logic [4:0]   k_slot;
  logic [1:0]   k_late;
  logic [4:0]   k_centre_count;
  logic [8:0]   k_fill_min;
  logic [8:0]   k_fill_max;
  logic         k_first;
  logic         k_move;
  logic [8:0]   k_move_words;
  logic [8:0]   fill_middle;
  logic [8:0]   prefill_words;
  logic [10:0]  fill_sum;
  logic         move_overrun;

  assign fill_middle = {n_fill_min[8], n_fill_min[8:1]} + {n_fill_max[8], n_fill_max[8:1]}
                     + 9'(n_fill_min[0] & n_fill_max[0]);
  assign prefill_words = c_fill + {3'b000, c_lost, 4'd0} + 9'(PACKET_WORDS);

  // The last centre packet must still fit the run state after the move, so
  // header fill + 16 d - fill_middle must not exceed 56. We compare Fmin + Fmax
  // with twice (header fill + 16 d - 56) instead, the same test without the
  // halving adder in front of the compare.
  assign fill_sum = {{2{n_fill_min[8]}}, n_fill_min} + {{2{n_fill_max[8]}}, n_fill_max};
  assign move_overrun = (signed'(fill_sum) < signed'({n_move_limit, 1'b0}));

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      k_action <= ACT_LATE;
      k_state <= '0;
      k_expected <= '0;
      k_slot <= '0;
      k_late <= '0;
      k_centre_count <= '0;
      k_fill_min <= '0;
      k_fill_max <= '0;
      k_first <= 1'b0;
      k_move <= 1'b0;
      k_move_words <= '0;
    end else if (n_ready) begin
      k_action <= c_action;
      k_expected <= c_sequence + 16'd1;
      k_slot <= c_slot + 5'd1;
      k_late <= (c_action == ACT_LATE) ? (c_late + 2'd1) : 2'd0;
      k_first <= (c_action == ACT_FIRST) || (c_action == ACT_RESYNC);
      k_move <= 1'b0;
      k_move_words <= fill_middle - 9'(JB_CENTRE_WORDS);
      k_centre_count <= m_centre_count + 5'd1;
      k_fill_min <= n_fill_min;
      k_fill_max <= n_fill_max;
      if ((c_action == ACT_FIRST) || (c_action == ACT_RESYNC)) begin
        k_state <= PREFILL;
      end else if (c_state == PREFILL) begin
        k_state <= (prefill_words >= 9'(JB_START_WORDS)) ? CENTRE : PREFILL;
        k_centre_count <= '0;
        k_fill_min <= 9'h0FF;
        k_fill_max <= 9'h100;
      end else if (c_state == CENTRE) begin
        if ((m_centre_count == 5'(JB_CENTRE_PACKETS - 1)) && (c_action != ACT_LATE) && move_overrun) begin
          k_action <= ACT_RESYNC;
          k_state <= PREFILL;
          k_first <= 1'b1;
        end else if (m_centre_count == 5'(JB_CENTRE_PACKETS - 1)) begin
          k_state <= RUN;
          k_move <= 1'b1;
        end else begin
          k_state <= CENTRE;
        end
      end else begin
        k_state <= c_state;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Packet end, ODU-AIS fill and the write into the path's state
  // ---------------------------------------------------------------------

  logic       filling;
  logic       fill_wait;
  logic [5:0] fill_count;
  logic       fill_last;
  logic       fill_start;
  logic       fill_first;
  logic       fill_slot_done;
  logic       header_wait;
  logic       cut_waiting;
  logic       underflow_seen;
  logic       end_now;
  logic       commit;
  logic       commit_first;
  logic [2:0] commit_action;

  // An underflow of the packet's path since its header makes it the first packet
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen <= 1'b0;
    end else if (ev_header) begin
      underflow_seen <= underflow_any[header_path];
    end else if (underflow_any[packet_path]) begin
      underflow_seen <= 1'b1;
    end
  end

  // The fill starts at the decision and stops the port while it runs. The
  // word already in the port register waits there, and each lost packet's
  // 16 words count as written as soon as they are, because after a gap the
  // buffer is short by the lost packets and would run empty before the end.
  // The first ODU-AIS word goes in the decision cycle when no payload word
  // needs port 0 then, and a cycle is skipped for a payload word after it.
  assign fill_start = b_header && (decision == ACT_GAP) && packet_accept;
  assign fill_first = fill_start && !a_payload;
  assign fill_slot_done = filling && !fill_wait && (fill_count[3:0] == 4'd15);
  assign fill_last = fill_slot_done && (fill_count[5:4] == 2'(c_lost - 2'd1));

  // A sop waits in the port while a header is in stage A or B, so that no
  // header is read before the decision of the packet it ends has acted. The
  // port is stopped a cycle ahead, from the sop as it is taken.
  assign header_wait = port_sop && (a_header || b_header);
  assign stall = filling || header_wait;
  assign stall_next = fill_start || (filling && !fill_last)
                   || (((take && fab_rx_sop) || (port_valid && port_sop && stall)) && (ev_header || a_header));

  assign end_now = ev_end && end_accepted;
  assign commit = end_now;
  assign commit_first = k_first || underflow_seen || underflow_any[c_path];
  assign commit_action = k_action;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_wait <= 1'b0;
      fill_count <= '0;
    end else if (fill_start) begin
      filling <= 1'b1;
      fill_wait <= ev_payload;
      fill_count <= 6'(fill_first);
    end else if (filling) begin
      fill_wait <= 1'b0;
      if (fill_last) begin
        filling <= 1'b0;
      end
      if (!fill_wait) begin
        fill_count <= fill_count + 6'd1;
      end
    end
  end

  // Jitter-buffer writes: payload words at the decided slot, then the fill
  logic [2:0] write_slot;
  logic       write_ok;

  assign write_slot = b_header ? decision_slot[2:0] : c_slot[2:0];
  assign write_ok = b_header ? (decision != ACT_LATE) : (c_action != ACT_LATE);

  // Port 0 never writes the fill and a payload word in one cycle, so the data
  // select is the registered a_payload
  assign jb_write_path = b_header ? b_path : c_path;
  assign jb_write_data = a_payload ? a_data : ODU_AIS_WORD;

  always_comb begin
    if (fill_first) begin
      jb_write_en = 1'b1;
      jb_write_word = {b_slot[2:0], 4'd0};
    end else if (filling && !fill_wait) begin
      jb_write_en = 1'b1;
      jb_write_word = {3'(c_slot - 5'(c_lost) + 5'(fill_count[5:4])), fill_count[3:0]};
    end else begin
      jb_write_en = a_payload && write_ok && packet_accept;
      jb_write_word = {write_slot, a_index};
    end
  end

  // A resynchronization decided at the header stands when the packet is cut
  // or turns out malformed, because its first words may already have gone
  // over the oldest unread ones: the buffer is cleared and the path goes to
  // sync. A packet cut before its decision reached stage C acts then.
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      cut_waiting <= 1'b0;
    end else begin
      cut_waiting <= (cut && (a_header || b_header)) || (cut_waiting && !c_ready);
    end
  end

  assign discard_resync = packet_accept && (c_action == ACT_RESYNC)
                       && ((cut && !a_header && !b_header) || (cut_waiting && c_ready));

  // The mapper stops reading a path from its resynchronization's decision,
  // because the packet's words go over the oldest unread ones from then on.
  // It sees the path in prefill until the packet ends or is discarded, which
  // is when the path's own state moves on.
  logic       resync_writing;
  logic [2:0] resync_path;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      resync_writing <= 1'b0;
      resync_path <= '0;
    end else if (b_header && (decision == ACT_RESYNC) && packet_accept) begin
      resync_writing <= 1'b1;
      resync_path <= b_path;
    end else if (ev_end || discard_resync) begin
      resync_writing <= 1'b0;
    end
  end

  // Read point commands to the mapper, in the cycle of the write
  for (genvar p = 0; p < PATHS; p++) begin : g_read_command
    assign read_load[p] = (commit && (c_path == 3'(p)) && (commit_action != ACT_LATE) && commit_first)
                       || (discard_resync && (c_path == 3'(p)));
    assign read_move[p] = commit && (c_path == 3'(p)) && (commit_action != ACT_LATE) && !commit_first && k_move;
  end

  assign read_value = (commit && !commit_first) ? k_move_words : {c_slot, 4'd0};

  // Per-path state
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic        mine;
    logic [1:0]  path_state;
    logic [15:0] expected;
    logic [4:0]  slot;
    logic [1:0]  late;
    logic [4:0]  centre_count;
    logic [8:0]  fill_min;
    logic [8:0]  fill_max;
    logic [8:0]  last_fill;

    assign mine = commit && (c_path == 3'(p));

    always_ff @(posedge clk_path[p] or negedge rst_n) begin
      if (!rst_n) begin
        path_state <= SYNC;
        expected <= '0;
        slot <= '0;
        late <= '0;
        centre_count <= '0;
        fill_min <= '0;
        fill_max <= '0;
        last_fill <= '0;
      end else if (!prov_tx[p]) begin
        path_state <= SYNC;
      end else if (mine && (commit_action == ACT_LATE)) begin
        late <= k_late;
        if (underflow[p]) begin
          path_state <= SYNC;
        end
      end else if (mine) begin
        path_state <= commit_first ? PREFILL : k_state;
        expected <= k_expected;
        slot <= k_slot;
        late <= '0;
        centre_count <= k_centre_count;
        fill_min <= k_fill_min;
        fill_max <= k_fill_max;
        last_fill <= c_fill;
      end else if (discard_resync && (c_path == 3'(p))) begin
        path_state <= SYNC;
        late <= '0;
      end else if (fill_slot_done && (c_path == 3'(p))) begin
        slot <= slot + 5'd1;
        expected <= expected + 16'd1;
        if (underflow[p]) begin
          path_state <= SYNC;
        end
      end else if (underflow[p]) begin
        path_state <= SYNC;
      end
    end

    assign state[p] = path_state;
    assign path_expected[p] = expected;
    assign path_slot[p] = slot;
    assign path_late[p] = late;
    assign path_centre_count[p] = centre_count;
    assign path_fill_min[p] = fill_min;
    assign path_fill_max[p] = fill_max;
    assign header_fill[p] = last_fill;
    assign buffer_state[p] = (resync_writing && (resync_path == 3'(p))) ? PREFILL : path_state;
    assign running[p] = (path_state == RUN);
    assign write_pointer[p] = {slot, 4'd0};
  end

  // Event pulses of the path counters
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      pkt_accepted <= '0;
      pkt_late <= '0;
      pkt_lost <= '0;
      path_resync <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        pkt_accepted[p] <= commit && (c_path == 3'(p)) && (commit_action != ACT_LATE);
        pkt_late[p] <= commit && (c_path == 3'(p)) && (commit_action == ACT_LATE);
        pkt_lost[p] <= filling && !fill_wait && (fill_count[3:0] == 4'd15) && (c_path == 3'(p));
        path_resync[p] <= (underflow[p] && prov_tx[p])
                       || (((commit && (commit_action == ACT_RESYNC)) || discard_resync)
                           && (c_path == 3'(p)) && !underflow_seen && !underflow[p]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Clock requests (clk_free)
  // ---------------------------------------------------------------------

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
      path_request <= '0;
    end else begin
      clock_request <= (in_packet && packet_accept) || a_header || a_payload || b_header || c_ready || m_ready || n_ready
                    || filling || (|pkt_accepted) || (|pkt_late) || (|pkt_lost) || (|path_resync);
      for (int p = 0; p < PATHS; p++) begin
        path_request[p] <= (state[p] != SYNC);
      end
    end
  end

endmodule
