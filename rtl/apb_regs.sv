// APB3 completer, provisioning registers and the two handshakes to the core
//
// Registers of the APB side answer with no wait state. An apply copies the
// provisioning into a held send copy and flips a request toggle; the core
// half takes all three values on the same edge and returns the toggle. A
// read of a core register flips a second toggle, the core half fetches the
// value from status into a holding register and returns that toggle, and
// PREADY stays low meanwhile. Each half takes only its own reset and clears
// itself when the synchronized state of the other shows it in reset; after
// a core reset the APB half sends the provisioning again by itself.
module apb_regs #(
  parameter int PATHS = 8
) (
  input  logic             apb_clk,
  input  logic             apb_presetn,
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  // Bits above the widest register are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             test_mode,
  input  logic             clk,
  input  logic             rst_n,
  output logic [PATHS-1:0] prov_rx,
  output logic [PATHS-1:0] prov_tx,
  output logic [13:0]      cm_nominal,
  output logic             read_strobe,
  output logic [11:0]      read_addr,
  input  logic             read_done,
  input  logic [31:0]      read_data,
  input  logic             read_error
);

  import odusar_pkg::*;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_PROV_RX       = 12'h010;
  localparam logic [11:0] ADDR_PROV_TX       = 12'h014;
  localparam logic [11:0] ADDR_TX_CM_NOMINAL = 12'h018;
  localparam logic [11:0] ADDR_APPLY         = 12'h01C;

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    RESPOND
  } access_state_t;

  // APB side signals
  logic             apb_rst_n;
  logic             apb_up;
  logic             core_up_sync;
  logic             apb_run;
  logic [PATHS-1:0] prov_rx_reg;
  logic [PATHS-1:0] prov_tx_reg;
  logic [13:0]      cm_nominal_reg;
  logic [PATHS-1:0] send_rx;
  logic [PATHS-1:0] send_tx;
  logic [13:0]      send_cm;
  logic             apply_request;
  logic             apply_ack_sync;
  logic             apply_busy;
  logic             core_seen;
  logic             resend_pending;
  logic             resend_active;
  logic             core_ready;
  logic             read_request;
  logic             read_ack_sync;
  logic [11:0]      read_addr_hold;
  access_state_t    access_state;
  logic             access_start;
  logic             address_aligned;
  logic             core_address;
  logic             apply_write;
  logic             issue_apply;
  logic             issue_resend;
  logic [31:0]      local_value;
  logic             local_read_ok;
  logic             local_write_ok;

  // Core side signals
  logic             core_up;
  logic             apb_up_sync;
  logic             core_run;
  logic             apply_request_sync;
  logic             apply_ack;
  logic             read_request_sync;
  logic             read_ack;
  logic [31:0]      hold_data;
  logic             hold_error;

  // APB reset
  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_up <= 1'b0;
    end else begin
      apb_up <= 1'b1;
    end
  end

  // Core state and acknowledges into the APB domain
  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_apply_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_read_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (read_ack),
    .sync_out (read_ack_sync)
  );

  assign apb_run = apb_up & core_up_sync;
  assign apply_busy = apb_run & (apply_request ^ apply_ack_sync);
  assign core_ready = apb_run & ~resend_pending & ~resend_active;

  // Address decode
  assign access_start = apb_psel & (access_state == IDLE);
  assign address_aligned = apb_paddr[1:0] == 2'd0;
  assign core_address = address_aligned
                      && ((apb_paddr[11:8] == 4'h0 && apb_paddr[7:0] >= 8'h40 && apb_paddr[7:0] <= 8'h50)
                       || (apb_paddr[11:8] == 4'h1 && 32'(apb_paddr[7:5]) < PATHS));

  always_comb begin
    local_value = '0;
    local_read_ok = 1'b1;
    local_write_ok = 1'b1;
    case (apb_paddr)
      ADDR_ID: begin
        local_value = BLOCK_ID;
        local_write_ok = 1'b0;
      end
      ADDR_CONFIG: begin
        local_value = 32'(PATHS);
        local_write_ok = 1'b0;
      end
      ADDR_PROV_RX: begin
        local_value = 32'(prov_rx_reg);
      end
      ADDR_PROV_TX: begin
        local_value = 32'(prov_tx_reg);
      end
      ADDR_TX_CM_NOMINAL: begin
        local_value = 32'(cm_nominal_reg);
      end
      ADDR_APPLY: begin
        local_value = {30'd0, core_ready, apply_busy};
        local_write_ok = core_ready & ~apply_busy;
      end
      default: begin
        local_read_ok = 1'b0;
        local_write_ok = 1'b0;
      end
    endcase
  end

  // Provisioning registers
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prov_rx_reg <= '0;
      prov_tx_reg <= '0;
      cm_nominal_reg <= 14'(CM_NOMINAL);
    end else if (access_start && apb_pwrite) begin
      if (apb_paddr == ADDR_PROV_RX) begin
        prov_rx_reg <= apb_pwdata[PATHS-1:0];
      end
      if (apb_paddr == ADDR_PROV_TX) begin
        prov_tx_reg <= apb_pwdata[PATHS-1:0];
      end
      if (apb_paddr == ADDR_TX_CM_NOMINAL) begin
        cm_nominal_reg <= apb_pwdata[13:0];
      end
    end
  end

  // Apply, and the resend once the core is back from a reset of its own.
  // After an APB reset the core copy is already at its defaults, so the
  // first sight of the core after it sends nothing; writes made meanwhile
  // wait for an apply.
  assign apply_write = access_start & apb_pwrite & (apb_paddr == ADDR_APPLY);
  assign issue_apply = apply_write & local_write_ok & apb_pwdata[0];
  assign issue_resend = apb_run & resend_pending & ~apply_busy;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_seen <= 1'b0;
      apply_request <= 1'b0;
      resend_pending <= 1'b0;
      resend_active <= 1'b0;
    end else if (!apb_run) begin
      apply_request <= 1'b0;
      resend_pending <= core_seen;
      resend_active <= 1'b0;
    end else begin
      core_seen <= 1'b1;
      if (issue_apply || issue_resend) begin
        apply_request <= ~apply_request;
      end
      if (issue_resend) begin
        resend_pending <= 1'b0;
        resend_active <= 1'b1;
      end else if (!apply_busy) begin
        resend_active <= 1'b0;
      end
    end
  end

  // The send copy and the read address take no reset, because the core half
  // may still copy them in the cycles before it sees an APB reset. Each is
  // written before its request toggles.
  always_ff @(posedge apb_clk) begin
    if (issue_apply || issue_resend) begin
      send_rx <= prov_rx_reg;
      send_tx <= prov_tx_reg;
      send_cm <= cm_nominal_reg;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (access_start && !apb_pwrite && core_address && core_ready) begin
      read_addr_hold <= apb_paddr;
    end
  end

  // Access phases
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      read_request <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (apb_psel) begin
            if (!apb_pwrite && core_address && core_ready) begin
              access_state <= CORE_WAIT;
              read_request <= ~read_request;
            end else begin
              access_state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= apb_pwrite ? ~local_write_ok : ~local_read_ok;
              apb_prdata <= apb_pwrite ? 32'd0 : local_value;
            end
          end
        end
        CORE_WAIT: begin
          if (!apb_run) begin
            access_state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (read_ack_sync == read_request) begin
            access_state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= hold_error;
            apb_prdata <= hold_data;
          end
        end
        RESPOND: begin
          if (apb_psel && apb_penable) begin
            access_state <= IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
        default: begin
          access_state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
      if (!apb_run) begin
        read_request <= 1'b0;
      end
    end
  end

  // Core half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) u_apb_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_up),
    .sync_out (apb_up_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_apply_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apply_request),
    .sync_out (apply_request_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_read_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_request),
    .sync_out (read_request_sync)
  );

  assign core_run = core_up & apb_up_sync;

  // Core copy of the provisioning, all three values from one apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
      prov_rx <= '0;
      prov_tx <= '0;
      cm_nominal <= 14'(CM_NOMINAL);
    end else if (!core_run) begin
      apply_ack <= 1'b0;
      prov_rx <= '0;
      prov_tx <= '0;
      cm_nominal <= 14'(CM_NOMINAL);
    end else if (apply_request_sync != apply_ack) begin
      apply_ack <= apply_request_sync;
      prov_rx <= send_rx;
      prov_tx <= send_tx;
      cm_nominal <= send_cm;
    end
  end

  // Snapshot from status into the holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      read_strobe <= 1'b0;
      read_addr <= '0;
    end else if (!core_run) begin
      read_ack <= 1'b0;
      read_strobe <= 1'b0;
    end else if (read_strobe) begin
      if (read_done) begin
        read_strobe <= 1'b0;
        read_ack <= ~read_ack;
      end
    end else if (read_request_sync != read_ack) begin
      read_strobe <= 1'b1;
      read_addr <= read_addr_hold;
    end
  end

  // The holding register takes no reset. An acknowledge returned just before
  // a core reset is still in the APB side's synchronizer when the reset comes,
  // and the access then ends with this value.
  always_ff @(posedge clk) begin
    if (core_run && read_strobe && read_done) begin
      hold_data <= read_data;
      hold_error <= read_error;
    end
  end

endmodule
