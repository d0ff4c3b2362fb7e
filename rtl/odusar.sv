// ODU0-over-packet segmentation and reassembly for one ODU2 uplink
module odusar #(
  parameter int PATHS = 8
) (
  // OTU2 framer, receive
  input  logic         otn_rx_clk,
  input  logic         otn_rx_rst_n,
  input  logic [127:0] otn_rx_data,
  input  logic         otn_rx_valid,
  input  logic         otn_rx_fp,

  // OTU2 framer, transmit
  input  logic         otn_tx_clk,
  input  logic         otn_tx_rst_n,
  output logic [127:0] otn_tx_data,
  output logic         otn_tx_valid,
  output logic         otn_tx_fp,

  // Packet fabric, to the fabric
  output logic [127:0] fab_tx_data,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [4:0]   fab_tx_bytes,

  // Packet fabric, from the fabric
  input  logic [127:0] fab_rx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic         fab_rx_sop,
  input  logic         fab_rx_eop,
  input  logic [4:0]   fab_rx_bytes,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // APB3
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core clocks and reset
  logic               clk_free;
  logic               clk_demap;
  logic               clk_pack;
  logic               clk_depack;
  logic               clk_map;
  logic               clk_status;
  logic [PATHS-1:0]   clk_path;
  logic               rst_n;
  logic               line_rx_rst_n;
  logic               demap_rst_n;
  logic [PATHS-1:0]   demap_path_rst_n;
  logic               pack_rst_n;
  logic               depack_rst_n;
  logic               buffer_rst_n;
  logic               filter_rst_n;
  logic               map_rst_n;
  logic [PATHS-1:0]   map_path_rst_n;
  logic               line_tx_rst_n;
  logic               status_rst_n;
  logic               apb_core_rst_n;

  // Provisioning, core copy
  logic [PATHS-1:0]   prov_rx;
  logic [PATHS-1:0]   prov_tx;
  logic [13:0]        cm_nominal;

  // Clock requests beyond provisioning
  logic               demap_clock_request;
  logic               pack_clock_request;
  logic               depack_clock_request;
  logic               map_clock_request;
  logic [PATHS-1:0]   rx_path_clock_request;
  logic [PATHS-1:0]   tx_path_clock_request;
  logic [PATHS-1:0]   demap_path_request;
  logic [PATHS-1:0]   pack_path_request;
  logic [PATHS-1:0]   depack_path_request;
  logic [PATHS-1:0]   map_path_request;

  // Receive word stream, core side of the rx word FIFO
  logic               rx_word_valid;
  logic [127:0]       rx_word_data;
  logic               rx_word_fp;
  logic               rx_word_ovh;
  logic               rx_word_pop;
  logic               rx_line_down;
  logic               rx_data_enable;

  // Demapper to packetizer
  logic [PATHS-1:0]         client_word_valid;
  logic [PATHS-1:0][127:0]  client_word_data;
  logic [PATHS-1:0]         client_running;
  logic [PATHS-1:0][13:0]   client_cm;
  logic [PATHS-1:0][9:0]    client_cn;

  // Transmit word stream, core side of the tx word FIFO
  logic               tx_word_write;
  logic [127:0]       tx_word_data;
  logic               tx_word_fp;
  logic               tx_word_ovh;
  logic [4:0]         tx_fifo_free;
  logic               tx_line_down;

  // Status events and levels
  logic               rx_in_frame;
  logic               rx_frame_error;
  logic [PATHS-1:0]   rx_jc_error;
  logic [PATHS-1:0]   rx_running;
  logic [PATHS-1:0][13:0] rx_cm;
  logic [PATHS-1:0]   pkt_sent;
  logic [PATHS-1:0]   pkt_dropped;
  logic [PATHS-1:0]   pkt_accepted;
  logic [PATHS-1:0]   pkt_lost;
  logic [PATHS-1:0]   pkt_late;
  logic [PATHS-1:0]   path_resync;
  logic               pkt_malformed;
  logic               pkt_discarded;
  logic [PATHS-1:0]   tx_running;
  logic [PATHS-1:0][1:0]  tx_state;
  logic [PATHS-1:0][13:0] tx_cm;

  // Core register reads from the APB side
  logic               core_read_strobe;
  logic [11:0]        core_read_addr;
  logic               core_read_done;
  logic [31:0]        core_read_data;
  logic               core_read_error;
  logic               tx_underrun;

  // Scan chains are stitched in the layout; the outputs stay low until then
  assign scan_out = '0;

  assign rx_path_clock_request = demap_path_request | pack_path_request;
  assign tx_path_clock_request = depack_path_request | map_path_request;

  clock_control #(.PATHS(PATHS)) u_clock_control (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .test_mode             (test_mode),
    .prov_rx               (prov_rx),
    .prov_tx               (prov_tx),
    .demap_clock_request   (demap_clock_request),
    .pack_clock_request    (pack_clock_request),
    .depack_clock_request  (depack_clock_request),
    .map_clock_request     (map_clock_request),
    .rx_path_clock_request (rx_path_clock_request),
    .tx_path_clock_request (tx_path_clock_request),
    .status_clock_request  (core_read_strobe),
    .clk_free              (clk_free),
    .clk_demap             (clk_demap),
    .clk_pack              (clk_pack),
    .clk_depack            (clk_depack),
    .clk_map               (clk_map),
    .clk_status            (clk_status),
    .clk_path              (clk_path),
    .rst_n                 (rst_n)
  );

  // Core reset tree: a stage for each unit, and for each path of the mapper
  // and demapper, so that no reset net spans the die in test mode
  reset_stage u_line_rx_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(line_rx_rst_n));
  reset_stage u_demap_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(demap_rst_n));
  reset_stage u_pack_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(pack_rst_n));
  reset_stage u_depack_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(depack_rst_n));
  reset_stage u_buffer_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(buffer_rst_n));
  reset_stage u_filter_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(filter_rst_n));
  reset_stage u_map_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(map_rst_n));
  reset_stage u_line_tx_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(line_tx_rst_n));
  reset_stage u_status_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(status_rst_n));
  reset_stage u_apb_core_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(apb_core_rst_n));

  for (genvar p = 0; p < PATHS; p++) begin : g_path_reset
    reset_stage u_demap_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(demap_path_rst_n[p]));
    reset_stage u_map_reset (.clk(clk_free), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(map_path_rst_n[p]));
  end

  line_rx u_line_rx (
    .otn_rx_clk     (otn_rx_clk),
    .otn_rx_rst_n   (otn_rx_rst_n),
    .otn_rx_data    (otn_rx_data),
    .otn_rx_valid   (otn_rx_valid),
    .otn_rx_fp      (otn_rx_fp),
    .test_mode      (test_mode),
    .clk            (clk_free),
    .rst_n          (line_rx_rst_n),
    .data_enable    (rx_data_enable),
    .word_valid     (rx_word_valid),
    .word_data      (rx_word_data),
    .word_fp        (rx_word_fp),
    .word_ovh       (rx_word_ovh),
    .word_pop       (rx_word_pop),
    .line_down      (rx_line_down)
  );

  gmp_demapper #(.PATHS(PATHS)) u_gmp_demapper (
    .clk_free        (clk_free),
    .clk_unit        (clk_demap),
    .clk_path        (clk_path),
    .rst_n           (demap_rst_n),
    .path_rst_n      (demap_path_rst_n),
    .prov_rx         (prov_rx),
    .word_valid      (rx_word_valid),
    .word_data       (rx_word_data),
    .word_fp         (rx_word_fp),
    .word_ovh        (rx_word_ovh),
    .word_pop        (rx_word_pop),
    .line_down       (rx_line_down),
    .data_enable     (rx_data_enable),
    .client_valid    (client_word_valid),
    .client_data     (client_word_data),
    .client_cm       (client_cm),
    .client_cn       (client_cn),
    .client_running  (client_running),
    .clock_request   (demap_clock_request),
    .path_request    (demap_path_request),
    .in_frame        (rx_in_frame),
    .frame_error     (rx_frame_error),
    .jc_error        (rx_jc_error),
    .running         (rx_running),
    .cm_in_force     (rx_cm)
  );

  packetizer #(.PATHS(PATHS)) u_packetizer (
    .clk_free        (clk_free),
    .clk_unit        (clk_pack),
    .clk_path        (clk_path),
    .rst_n           (pack_rst_n),
    .client_valid    (client_word_valid),
    .client_data     (client_word_data),
    .client_cm       (client_cm),
    .client_cn       (client_cn),
    .client_running  (client_running),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_sop      (fab_tx_sop),
    .fab_tx_eop      (fab_tx_eop),
    .fab_tx_bytes    (fab_tx_bytes),
    .clock_request   (pack_clock_request),
    .path_request    (pack_path_request),
    .pkt_sent        (pkt_sent),
    .pkt_dropped     (pkt_dropped)
  );

  // Transmit path: depacketizer, jitter buffer, justification filter, mapper
  logic               jb_write_en;
  logic [2:0]         jb_write_path;
  logic [6:0]         jb_write_word;
  logic [127:0]       jb_write_data;
  logic               jb_read_en;
  logic [2:0]         jb_read_path;
  logic [6:0]         jb_read_word;
  logic [127:0]       jb_read_data;
  logic [PATHS-1:0][1:0]  jb_state;
  logic [PATHS-1:0][8:0]  jb_write_pointer;
  logic [PATHS-1:0][8:0]  jb_read_pointer;
  logic [PATHS-1:0]   jb_read_load;
  logic [PATHS-1:0]   jb_read_move;
  logic [8:0]         jb_read_value;
  logic [PATHS-1:0]   jb_underflow;
  logic [PATHS-1:0][8:0]  jb_header_fill;
  logic               filter_start;
  logic               filter_busy;
  logic [PATHS-1:0][13:0] filter_cm;
  logic [PATHS-1:0][9:0]  filter_cn;
  logic [PATHS-1:0]   filter_valid;

  depacketizer #(.PATHS(PATHS)) u_depacketizer (
    .clk_free        (clk_free),
    .clk_unit        (clk_depack),
    .clk_path        (clk_path),
    .rst_n           (depack_rst_n),
    .prov_tx         (prov_tx),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_sop      (fab_rx_sop),
    .fab_rx_eop      (fab_rx_eop),
    .fab_rx_bytes    (fab_rx_bytes),
    .jb_write_en     (jb_write_en),
    .jb_write_path   (jb_write_path),
    .jb_write_word   (jb_write_word),
    .jb_write_data   (jb_write_data),
    .buffer_state    (jb_state),
    .write_pointer   (jb_write_pointer),
    .read_load       (jb_read_load),
    .read_move       (jb_read_move),
    .read_value      (jb_read_value),
    .read_pointer    (jb_read_pointer),
    .underflow       (jb_underflow),
    .header_fill     (jb_header_fill),
    .pkt_accepted    (pkt_accepted),
    .pkt_lost        (pkt_lost),
    .pkt_late        (pkt_late),
    .path_resync     (path_resync),
    .pkt_malformed   (pkt_malformed),
    .pkt_discarded   (pkt_discarded),
    .running         (tx_running),
    .state           (tx_state),
    .clock_request   (depack_clock_request),
    .path_request    (depack_path_request)
  );

  jitter_buffer u_jitter_buffer (
    .write_clk       (clk_depack),
    .read_clk        (clk_map),
    .rst_n           (buffer_rst_n),
    .write_en        (jb_write_en),
    .write_path      (jb_write_path),
    .write_word      (jb_write_word),
    .write_data      (jb_write_data),
    .read_en         (jb_read_en),
    .read_path       (jb_read_path),
    .read_word       (jb_read_word),
    .read_data       (jb_read_data)
  );

  justification #(.PATHS(PATHS)) u_justification (
    .clk_unit        (clk_map),
    .clk_path        (clk_path),
    .rst_n           (filter_rst_n),
    .start           (filter_start),
    .cm_nominal      (cm_nominal),
    .run             (tx_running),
    .fill            (jb_header_fill),
    .cm              (filter_cm),
    .cn              (filter_cn),
    .valid           (filter_valid),
    .busy            (filter_busy)
  );

  gmp_mapper #(.PATHS(PATHS)) u_gmp_mapper (
    .clk_free        (clk_free),
    .clk_unit        (clk_map),
    .clk_path        (clk_path),
    .rst_n           (map_rst_n),
    .path_rst_n      (map_path_rst_n),
    .prov_tx         (prov_tx),
    .cm_nominal      (cm_nominal),
    .tx_word_write   (tx_word_write),
    .tx_word_data    (tx_word_data),
    .tx_word_fp      (tx_word_fp),
    .tx_word_ovh     (tx_word_ovh),
    .tx_fifo_free    (tx_fifo_free),
    .tx_line_down    (tx_line_down),
    .jb_read_en      (jb_read_en),
    .jb_read_path    (jb_read_path),
    .jb_read_word    (jb_read_word),
    .jb_read_data    (jb_read_data),
    .buffer_state    (jb_state),
    .write_pointer   (jb_write_pointer),
    .read_load       (jb_read_load),
    .read_move       (jb_read_move),
    .read_value      (jb_read_value),
    .read_pointer    (jb_read_pointer),
    .underflow       (jb_underflow),
    .filter_start    (filter_start),
    .filter_cm       (filter_cm),
    .filter_cn       (filter_cn),
    .filter_valid    (filter_valid),
    .filter_busy     (filter_busy),
    .cm_in_force     (tx_cm),
    .clock_request   (map_clock_request),
    .path_request    (map_path_request)
  );

  line_tx u_line_tx (
    .clk            (clk_free),
    .rst_n          (line_tx_rst_n),
    .word_write     (tx_word_write),
    .word_data      (tx_word_data),
    .word_fp        (tx_word_fp),
    .word_ovh       (tx_word_ovh),
    .fifo_free      (tx_fifo_free),
    .line_down      (tx_line_down),
    .underrun       (tx_underrun),
    .otn_tx_clk     (otn_tx_clk),
    .otn_tx_rst_n   (otn_tx_rst_n),
    .test_mode      (test_mode),
    .otn_tx_data    (otn_tx_data),
    .otn_tx_valid   (otn_tx_valid),
    .otn_tx_fp      (otn_tx_fp)
  );

  status #(.PATHS(PATHS)) u_status (
    .clk_free        (clk_free),
    .clk             (clk_status),
    .rst_n           (status_rst_n),
    .rx_in_frame     (rx_in_frame),
    .rx_frame_error  (rx_frame_error),
    .rx_jc_error     (rx_jc_error),
    .rx_running      (rx_running),
    .rx_cm           (rx_cm),
    .pkt_sent        (pkt_sent),
    .pkt_dropped     (pkt_dropped),
    .pkt_accepted    (pkt_accepted),
    .pkt_lost        (pkt_lost),
    .pkt_late        (pkt_late),
    .path_resync     (path_resync),
    .pkt_malformed   (pkt_malformed),
    .pkt_discarded   (pkt_discarded),
    .tx_running      (tx_running),
    .tx_state        (tx_state),
    .tx_cm           (tx_cm),
    .tx_underrun     (tx_underrun),
    .read_strobe     (core_read_strobe),
    .read_addr       (core_read_addr),
    .read_done       (core_read_done),
    .read_data       (core_read_data),
    .read_error      (core_read_error)
  );

  apb_regs #(.PATHS(PATHS)) u_apb_regs (
    .apb_clk         (apb_clk),
    .apb_presetn     (apb_presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .clk             (clk_free),
    .rst_n           (apb_core_rst_n),
    .prov_rx         (prov_rx),
    .prov_tx         (prov_tx),
    .cm_nominal      (cm_nominal),
    .read_strobe     (core_read_strobe),
    .read_addr       (core_read_addr),
    .read_done       (core_read_done),
    .read_data       (core_read_data),
    .read_error      (core_read_error)
  );

endmodule
