// Core reset synchronizer, regional clock gates and their enable registers
//
// Every enable is decoded one cycle ahead and registered on the ungated
// clock, and the register drives its gate by wire only. The status gate
// follows the other enable registers one cycle late, so that status still
// registers a unit's last event pulse on the edge after the unit's own, and
// counts it on the next.
module clock_control #(
  parameter int PATHS = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic [PATHS-1:0] prov_rx,
  input  logic [PATHS-1:0] prov_tx,
  input  logic             demap_clock_request,
  input  logic             pack_clock_request,
  input  logic             depack_clock_request,
  input  logic             map_clock_request,
  input  logic [PATHS-1:0] rx_path_clock_request,
  input  logic [PATHS-1:0] tx_path_clock_request,
  input  logic             status_clock_request,
  output logic             clk_free,
  output logic             clk_demap,
  output logic             clk_pack,
  output logic             clk_depack,
  output logic             clk_map,
  output logic             clk_status,
  output logic [PATHS-1:0] clk_path,
  output logic             rst_n
);

  logic [PATHS-1:0] path_enable_next;
  logic             demap_enable_next;
  logic             pack_enable_next;
  logic             depack_enable_next;
  logic             map_enable_next;
  logic             status_enable_next;

  logic [PATHS-1:0] path_enable;
  logic             demap_enable;
  logic             pack_enable;
  logic             depack_enable;
  logic             map_enable;
  logic             status_enable;
  logic             unit_enable;

  assign clk_free = core_clk;

  // Core reset
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Enable decode
  assign path_enable_next   = prov_rx | prov_tx | rx_path_clock_request | tx_path_clock_request;
  assign demap_enable_next  = (|prov_rx) | demap_clock_request;
  assign pack_enable_next   = (|prov_rx) | pack_clock_request;
  assign depack_enable_next = (|prov_tx) | depack_clock_request;
  assign map_enable_next    = (|prov_tx) | map_clock_request;

  assign unit_enable = (|path_enable) | demap_enable | pack_enable | depack_enable | map_enable;
  assign status_enable_next = unit_enable | status_clock_request;

  // Enable registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_enable <= '0;
      demap_enable <= 1'b0;
      pack_enable <= 1'b0;
      depack_enable <= 1'b0;
      map_enable <= 1'b0;
      status_enable <= 1'b0;
    end else begin
      path_enable <= path_enable_next;
      demap_enable <= demap_enable_next;
      pack_enable <= pack_enable_next;
      depack_enable <= depack_enable_next;
      map_enable <= map_enable_next;
      status_enable <= status_enable_next;
    end
  end

  // Regional gates
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    clock_gate u_path_gate (
      .clk         (core_clk),
      .enable      (path_enable[p]),
      .test_enable (test_mode),
      .gated_clk   (clk_path[p])
    );
  end

  clock_gate u_demap_gate (
    .clk         (core_clk),
    .enable      (demap_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_demap)
  );

  clock_gate u_pack_gate (
    .clk         (core_clk),
    .enable      (pack_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_pack)
  );

  clock_gate u_depack_gate (
    .clk         (core_clk),
    .enable      (depack_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_depack)
  );

  clock_gate u_map_gate (
    .clk         (core_clk),
    .enable      (map_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_map)
  );

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_status)
  );

endmodule
