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

  line_rx u_line_rx (
    .otn_rx_clk     (otn_rx_clk),
    .otn_rx_rst_n   (otn_rx_rst_n),
    .otn_rx_data    (otn_rx_data),
    .otn_rx_valid   (otn_rx_valid),
    .otn_rx_fp      (otn_rx_fp),
    .test_mode      (test_mode),
    .clk            (clk_free),
    .rst_n          (rst_n),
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
    .rst_n           (rst_n),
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
    .rst_n           (rst_n),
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

  depacketizer_mapper_link #(.PATHS(PATHS)) u_transmit (
    .clk_free             (clk_free),
    .clk_depack           (clk_depack),
    .clk_map              (clk_map),
    .clk_path             (clk_path),
    .rst_n                (rst_n),
    .prov_tx              (prov_tx),
    .cm_nominal           (cm_nominal),
    .fab_rx_data          (fab_rx_data),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_ready         (fab_rx_ready),
    .fab_rx_sop           (fab_rx_sop),
    .fab_rx_eop           (fab_rx_eop),
    .fab_rx_bytes         (fab_rx_bytes),
    .tx_word_write        (tx_word_write),
    .tx_word_data         (tx_word_data),
    .tx_word_fp           (tx_word_fp),
    .tx_word_ovh          (tx_word_ovh),
    .tx_fifo_free         (tx_fifo_free),
    .tx_line_down         (tx_line_down),
    .depack_clock_request (depack_clock_request),
    .map_clock_request    (map_clock_request),
    .depack_path_request  (depack_path_request),
    .map_path_request     (map_path_request),
    .pkt_accepted         (pkt_accepted),
    .pkt_lost             (pkt_lost),
    .pkt_late             (pkt_late),
    .path_resync          (path_resync),
    .pkt_malformed        (pkt_malformed),
    .pkt_discarded        (pkt_discarded),
    .running              (tx_running),
    .state                (tx_state),
    .cm_in_force          (tx_cm)
  );

  line_tx u_line_tx (
    .clk            (clk_free),
    .rst_n          (rst_n),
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
    .rst_n           (rst_n),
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
    .rst_n           (rst_n),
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
