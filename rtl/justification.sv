// Justification filter: Cm and Cn of each transmit path for the next multiframe
// A start pulse from the frame generator walks the paths one per cycle down a
// seven-stage pipeline that steps the proportional-integral filter on the
// path's fill. Each path keeps its integrator, phase and result in its own
// registers, cleared whenever the path is outside the run state.
module justification
  import odusar_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                   clk_unit,
  input  logic [PATHS-1:0]       clk_path,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [13:0]            cm_nominal,
  input  logic [PATHS-1:0]       run,
  input  logic [PATHS-1:0][8:0]  fill,

  output logic [PATHS-1:0][13:0] cm,
  output logic [PATHS-1:0][9:0]  cn,
  output logic [PATHS-1:0]       valid,
  output logic                   busy
);

  localparam logic [13:0] CM_LIMIT = 14'(GMP_PSERVER);
  localparam logic signed [15:0] ACC_MAX = 16'sd32767;
  localparam logic signed [15:0] ACC_MIN = -16'sd32768;
  localparam int SWING = 64;

  logic [PATHS-1:0][15:0] path_acc;
  logic [PATHS-1:0][9:0]  path_phase;

  // Limits from TX_CM_NOMINAL: rate within 1024 (C +/- 64), Cm at most C + 64
  logic signed [26:0] rate_base;
  logic signed [26:0] rate_low;
  logic signed [26:0] rate_high;
  logic [14:0]        cm_cap;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      rate_base <= '0;
      rate_low <= '0;
      rate_high <= '0;
      cm_cap <= '0;
    end else begin
      rate_base <= signed'({3'b000, cm_nominal, 10'd0});
      rate_high <= signed'({3'b000, cm_nominal, 10'd0}) + 27'sd65536;
      if (cm_nominal < 14'(SWING)) begin
        rate_low <= '0;
      end else begin
        rate_low <= signed'({3'b000, cm_nominal, 10'd0}) - 27'sd65536;
      end
      if ({1'b0, cm_nominal} + 15'(SWING) > {1'b0, CM_LIMIT}) begin
        cm_cap <= {1'b0, CM_LIMIT};
      end else begin
        cm_cap <= {1'b0, cm_nominal} + 15'(SWING);
      end
    end
  end

  // Issue: one path a cycle after the start pulse
  logic       issuing;
  logic [2:0] issue_path;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_path <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_path <= '0;
    end else if (issuing) begin
      if (issue_path == 3'(PATHS - 1)) begin
        issuing <= 1'b0;
      end
      issue_path <= issue_path + 3'd1;
    end
  end

  // Stage 1: error and the path's state
  logic               s1_valid;
  logic [2:0]         s1_path;
  logic signed [9:0]  s1_error;
  logic signed [15:0] s1_acc;
  logic [9:0]         s1_phase;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_path <= '0;
      s1_error <= '0;
      s1_acc <= '0;
      s1_phase <= '0;
    end else begin
      s1_valid <= issuing && run[issue_path];
      s1_path <= issue_path;
      if (issuing) begin
        s1_error <= 10'(signed'(fill[issue_path])) - 10'sd56;
        s1_acc <= signed'(path_acc[issue_path]);
        s1_phase <= path_phase[issue_path];
      end
    end
  end

  // Stage 2: integrator sum and the proportional part of the rate
  logic               s2_valid;
  logic [2:0]         s2_path;
  logic signed [16:0] s2_acc_sum;
  logic signed [26:0] s2_rate_part;
  logic [9:0]         s2_phase;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_path <= '0;
      s2_acc_sum <= '0;
      s2_rate_part <= '0;
      s2_phase <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_path <= s1_path;
      s2_phase <= s1_phase;
      s2_acc_sum <= 17'(s1_acc) + 17'(s1_error);
      s2_rate_part <= rate_base + (27'(s1_error) <<< 8);
    end
  end

  // Stage 3: integrator held to 16 bits
  logic               s3_valid;
  logic [2:0]         s3_path;
  logic signed [15:0] s3_acc;
  logic signed [26:0] s3_rate_part;
  logic [9:0]         s3_phase;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_path <= '0;
      s3_acc <= '0;
      s3_rate_part <= '0;
      s3_phase <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_path <= s2_path;
      s3_phase <= s2_phase;
      s3_rate_part <= s2_rate_part;
      if (s2_acc_sum > 17'(ACC_MAX)) begin
        s3_acc <= ACC_MAX;
      end else if (s2_acc_sum < 17'(ACC_MIN)) begin
        s3_acc <= ACC_MIN;
      end else begin
        s3_acc <= s2_acc_sum[15:0];
      end
    end
  end

  // Stage 4: rate in 1/1024 byte
  logic               s4_valid;
  logic [2:0]         s4_path;
  logic signed [15:0] s4_acc;
  logic signed [26:0] s4_rate;
  logic [9:0]         s4_phase;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_path <= '0;
      s4_acc <= '0;
      s4_rate <= '0;
      s4_phase <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_path <= s3_path;
      s4_acc <= s3_acc;
      s4_phase <= s3_phase;
      s4_rate <= s3_rate_part + 27'(s3_acc);
    end
  end

  // Stage 5: rate clamped to C +/- 64 bytes
  logic               s5_valid;
  logic [2:0]         s5_path;
  logic signed [15:0] s5_acc;
  logic [25:0]        s5_rate;
  logic [9:0]         s5_phase;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_path <= '0;
      s5_acc <= '0;
      s5_rate <= '0;
      s5_phase <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_path <= s4_path;
      s5_acc <= s4_acc;
      s5_phase <= s4_phase;
      if (s4_rate > rate_high) begin
        s5_rate <= rate_high[25:0];
      end else if (s4_rate < rate_low) begin
        s5_rate <= rate_low[25:0];
      end else begin
        s5_rate <= s4_rate[25:0];
      end
    end
  end

  // Stage 6: phase carried into whole bytes
  logic               s6_valid;
  logic [2:0]         s6_path;
  logic signed [15:0] s6_acc;
  logic [15:0]        s6_bytes;
  logic [10:0]        s6_phase_sum;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_path <= '0;
      s6_acc <= '0;
      s6_bytes <= '0;
      s6_phase_sum <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_path <= s5_path;
      s6_acc <= s5_acc;
      s6_bytes <= s5_rate[25:10];
      s6_phase_sum <= {1'b0, s5_phase} + {1'b0, s5_rate[9:0]};
    end
  end

  // Stage 7: Cm, at most C + 64
  logic               s7_valid;
  logic [2:0]         s7_path;
  logic signed [15:0] s7_acc;
  logic [13:0]        s7_cm;
  logic [9:0]         s7_phase;
  logic [16:0]        cm_sum;

  assign cm_sum = {1'b0, s6_bytes} + 17'(s6_phase_sum[10]);

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_path <= '0;
      s7_acc <= '0;
      s7_cm <= '0;
      s7_phase <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_path <= s6_path;
      s7_acc <= s6_acc;
      s7_phase <= s6_phase_sum[9:0];
      if (cm_sum > 17'(cm_cap)) begin
        s7_cm <= cm_cap[13:0];
      end else begin
        s7_cm <= cm_sum[13:0];
      end
    end
  end

  assign busy = issuing || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid;

  // Per-path state and result
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic [15:0] acc;
    logic [9:0]  phase;
    logic [13:0] result_cm;
    logic        result_valid;

    always_ff @(posedge clk_path[p] or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
        phase <= '0;
        result_cm <= '0;
        result_valid <= 1'b0;
      end else if (!run[p]) begin
        acc <= '0;
        phase <= '0;
        result_valid <= 1'b0;
      end else if (s7_valid && (s7_path == 3'(p))) begin
        acc <= s7_acc;
        phase <= s7_phase;
        result_cm <= s7_cm;
        result_valid <= 1'b1;
      end
    end

    // Cn is the carried phase itself
    assign path_acc[p] = acc;
    assign path_phase[p] = phase;
    assign cm[p] = result_cm;
    assign cn[p] = phase;
    assign valid[p] = result_valid;
  end

endmodule
