// Weight spine and the lanes' north-edge stage. The whole weight beat is
// registered at the pins, then one register stage a lane, placed above its
// lane, carries the lane's slice, scale and control inputs, so every lane sees
// the same latency. The scales of a block arrive two lanes a beat and are held
// until the block's last beat, when all eight lanes get theirs with
// wt_scale_valid. The same stage holds each lane's reset, clamp control and
// status, so no path runs along the band with logic at its far end.
module lmh_weight_spine
  import lmh_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  input  logic                              w_valid,
  input  logic                              w_ready,
  input  logic [LANES*SLICE_BITS-1:0]       w_data,
  input  logic [15:0]                       w_scale,
  input  logic                              forward,
  input  logic                              step_begin,

  input  logic                              start,
  input  logic [HIDDEN_BITS-1:0]            hidden,
  input  logic [ROW_BITS-1:0]               rows,
  input  logic                              lane_reset_n,
  input  logic                              clamp_enable,
  input  logic                              power_good,
  input  logic                              power_good_pin,

  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][SLICE_BITS-1:0]  lane_data,
  output logic [LANES-1:0][7:0]             lane_scale,
  output logic [LANES-1:0]                  lane_scale_valid,
  output logic [LANES-1:0]                  lane_start,
  output logic [LANES-1:0][HIDDEN_BITS-1:0] lane_hidden,
  output logic [LANES-1:0][ROW_BITS-1:0]    lane_rows,
  output logic [LANES-1:0]                  lane_rst_n,
  output logic [LANES-1:0]                  lane_clamp,

  input  logic [LANES-1:0]                  lane_final,
  input  logic [LANES-1:0]                  lane_nonfinite,
  output logic                              all_final,
  output logic                              any_nonfinite
);

  logic [LANES*SLICE_BITS-1:0] pin_data;
  logic [15:0]                 pin_scale;
  logic                        pin_valid;
  logic [1:0]                  block_beat;
  logic                        block_last;
  logic [5:0][7:0]             scale_hold;
  logic [LANES-1:0]            reset_stage;
  logic [LANES-1:0]            clamp_copy;
  logic [LANES-1:0]            clamp_stage;
  logic [LANES-1:0]            good_stage;
  logic [LANES-1:0]            final_stage;
  logic [LANES-1:0]            nonfinite_stage;
  logic [LANES-1:0]            final_middle;
  logic [LANES-1:0]            nonfinite_middle;

  // Pin registers, loaded every cycle so that w_valid drives no enable

  always_ff @(posedge clk) begin
    pin_data <= w_data;
    pin_scale <= w_scale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= w_valid & w_ready & forward;
    end
  end

  // Beat within the block of four

  always_ff @(posedge clk) begin
    if (!rst_n || step_begin) begin
      block_beat <= 2'd0;
    end else if (pin_valid) begin
      block_beat <= block_beat + 2'd1;
    end
  end

  assign block_last = block_beat == 2'd3;

  // Scales of lanes 0 to 5, held until the block's last beat

  always_ff @(posedge clk) begin
    if (pin_valid && !block_last) begin
      scale_hold[2*block_beat] <= pin_scale[7:0];
      scale_hold[2*block_beat+1] <= pin_scale[15:8];
    end
  end

  // Lane stage

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
        lane_scale_valid[lane] <= 1'b0;
        lane_start[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= pin_valid;
        lane_scale_valid[lane] <= pin_valid & block_last;
        lane_start[lane] <= start;
      end
    end

    always_ff @(posedge clk) begin
      lane_data[lane] <= pin_data[SLICE_BITS*lane +: SLICE_BITS];
      lane_hidden[lane] <= hidden;
      lane_rows[lane] <= rows;
    end

    if (lane < 6) begin : g_held
      always_ff @(posedge clk) begin
        if (pin_valid && block_last) begin
          lane_scale[lane] <= scale_hold[lane];
        end
      end
    end else begin : g_direct
      always_ff @(posedge clk) begin
        if (pin_valid && block_last) begin
          lane_scale[lane] <= pin_scale[8*(lane-6) +: 8];
        end
      end
    end

    // Reset and clamps of the lane. Power-good is the sequencer's synchronized
    // copy one register later, so no clamp closes on a pulse that the
    // sequencer does not take as a loss.
    always_ff @(posedge clk) begin
      good_stage[lane] <= power_good;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_stage[lane] <= 1'b0;
        clamp_copy[lane] <= 1'b1;
        clamp_stage[lane] <= 1'b1;
      end else begin
        reset_stage[lane] <= lane_reset_n;
        clamp_copy[lane] <= clamp_enable;
        clamp_stage[lane] <= clamp_copy[lane] | !good_stage[lane];
      end
    end

    assign lane_rst_n[lane] = reset_stage[lane] | scan_mode;
    assign lane_clamp[lane] = scan_mode ? !power_good_pin : clamp_stage[lane];
  end

  // Lane status, registered after the clamps and again in the middle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_stage <= '0;
      nonfinite_stage <= '0;
      final_middle <= '0;
      nonfinite_middle <= '0;
      all_final <= 1'b0;
      any_nonfinite <= 1'b0;
    end else begin
      final_stage <= lane_final;
      nonfinite_stage <= lane_nonfinite;
      final_middle <= final_stage;
      nonfinite_middle <= nonfinite_stage;
      all_final <= &final_middle;
      any_nonfinite <= |nonfinite_middle;
    end
  end

endmodule
