// Base of the top's layout: this module as release 1.2 (commit 1c2908e) has it, from which the
// top's layout is synthesized and built. The final stage's ECO makes the later change of
// rtl/lmh_top.sv on the routed layout (flow/top/base/README.rst).
// Engine top: always-on control and data paths around eight lane partitions
module lmh_top
  import lmh_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [511:0] w_data,
  input  logic [15:0]  w_scale,

  input  logic         hs_tvalid,
  output logic         hs_tready,
  input  logic [255:0] hs_tdata,
  input  logic         hs_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         pwr_lane_req,
  input  logic         pwr_lane_good,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  logic core_reset_n;
  logic fabric_reset_n;

  logic                    command_send;
  logic [COMMAND_BITS-1:0] command_send_data;
  logic                    command_busy;
  logic                    command_valid;
  logic [COMMAND_BITS-1:0] command_data;
  logic [STATUS_BITS-1:0]  core_status;
  logic [EVENT_BITS-1:0]   core_events;
  logic [STATUS_BITS-1:0]  status_levels;
  logic [EVENT_BITS-1:0]   status_events;
  logic                    status_restart;

  logic       power_good;
  logic       power_request;
  logic       power_request_copy;
  logic       clamp_enable;
  logic       lane_reset_n;
  logic       lane_clock_enable;
  logic       lanes_on;
  logic       power_lost;
  logic [1:0] power_state;
  logic       times_lost;
  logic       core_in_reset;

  logic                   step_begin;
  logic                   step_waiting;
  logic                   step_active;
  logic                   load_discard;
  logic                   packet_open;
  logic                   load_done;
  logic                   tlast_error;
  logic                   weights_forward;
  logic                   lanes_start;
  logic [HIDDEN_BITS-1:0] step_hidden;
  logic [ROW_BITS-1:0]    step_rows;
  logic [3:0]             step_engine;
  logic                   all_final;
  logic                   any_nonfinite;
  logic                   result_free;
  logic                   result_holding;
  logic                   frame_dropped;
  logic                   step_emitting;
  logic                   frame_captured;
  logic                   result_done;
  logic                   collect_begin;
  logic                   collect_abort;
  logic [2:0]             step_phase;
  logic [31:0]            step_count;
  logic [31:0]            cycle_count;

  logic                                   lane_clk;
  logic [LANES-1:0]                       lane_rst_n;
  logic [LANES-1:0]                       lane_clamp;

  logic [LANES-1:0]                       chain_valid;
  logic [LANES-1:0][1:0]                  chain_head;
  logic [LANES-1:0][CHAIN_ADDR_BITS-1:0]  chain_addr;
  logic [LANES-1:0][CHAIN_BITS-1:0]       chain_data;
  logic [LANES-1:0]                       merge_valid;
  logic [LANES-1:0]                       merge_first;
  logic [LANES-1:0][MERGE_BITS-1:0]       merge_data;
  logic                                   lane7_merge_valid;
  logic                                   lane7_merge_first;
  logic [MERGE_BITS-1:0]                  lane7_merge_data;
  logic                                   result_merge_valid;
  logic                                   result_merge_first;
  logic [MERGE_BITS-1:0]                  result_merge_data;

  logic [LANES-1:0]                       lane_wt_valid;
  logic [LANES-1:0][SLICE_BITS-1:0]       lane_wt_data;
  logic [LANES-1:0][7:0]                  lane_wt_scale;
  logic [LANES-1:0]                       lane_wt_scale_valid;
  logic [LANES-1:0]                       lane_ctl_start;
  logic [LANES-1:0][HIDDEN_BITS-1:0]      lane_ctl_hidden;
  logic [LANES-1:0][ROW_BITS-1:0]         lane_ctl_rows;
  logic [LANES-1:0]                       lane_final_raw;
  logic [LANES-1:0]                       lane_nonfinite_raw;
  logic [LANES-1:0][3:0]                  lane_scan_raw;
  logic [LANES-1:0]                       lane_final;
  logic [LANES-1:0]                       lane_nonfinite;

  // Resets

  lmh_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  lmh_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n_pin(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst_n(fabric_reset_n)
  );

  // Registers and crossings

  lmh_ahb_regs u_regs (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .command_send(command_send),
    .command_data(command_send_data),
    .command_busy(command_busy),
    .status_levels(status_levels),
    .status_events(status_events),
    .status_restart(status_restart),
    .core_in_reset(core_in_reset),
    .core_times_lost(times_lost)
  );

  lmh_cmd_crossing #(.WIDTH(COMMAND_BITS)) u_cmd_crossing (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .send(command_send),
    .send_data(command_send_data),
    .busy(command_busy),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .command_valid(command_valid),
    .command_data(command_data)
  );

  assign core_status = {cycle_count, step_count, step_emitting, power_state, step_phase};

  lmh_status_crossing #(
    .LEVEL_WIDTH(STATUS_BITS),
    .EVENT_WIDTH(EVENT_BITS)
  ) u_status_crossing (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_levels(core_status),
    .core_events(core_events),
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .restart(status_restart),
    .levels(status_levels),
    .events(status_events)
  );

  // Lane power

  lmh_sync u_power_good_sync (
    .clk(core_clk),
    .d(pwr_lane_good),
    .q(power_good)
  );

  lmh_power_seq u_power_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .step_begin(step_begin),
    .step_waiting(step_waiting),
    .step_active(step_active),
    .good(power_good),
    .request(power_request),
    .clamp_enable(clamp_enable),
    .lane_reset_n(lane_reset_n),
    .lane_clock_enable(lane_clock_enable),
    .lanes_on(lanes_on),
    .power_lost(power_lost),
    .state_code(power_state),
    .times_lost(times_lost),
    .in_reset(core_in_reset)
  );

  // The request pin is a fabric-clock copy with no reset of its own, so a
  // fabric reset leaves the rail alone; a core reset closes the clamps two
  // fabric cycles before the pin falls. Scan mode holds it high during shift.
  lmh_sync u_power_request_copy (
    .clk(fabric_clk),
    .d(power_request),
    .q(power_request_copy)
  );

  assign pwr_lane_req = power_request_copy | scan_mode;

  lmh_clock_gate u_lane_clock_gate (
    .clk(core_clk),
    .enable(lane_clock_enable),
    .test_enable(scan_mode),
    .gclk(lane_clk)
  );

  // Step

  lmh_step_seq u_step_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .lanes_on(lanes_on),
    .power_lost(power_lost),
    .step_begin(step_begin),
    .step_waiting(step_waiting),
    .step_active(step_active),
    .load_discard(load_discard),
    .packet_open(packet_open),
    .load_done(load_done),
    .tlast_error(tlast_error),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .weights_forward(weights_forward),
    .lanes_start(lanes_start),
    .hidden(step_hidden),
    .rows(step_rows),
    .engine(step_engine),
    .all_final(all_final),
    .any_nonfinite(any_nonfinite),
    .result_free(result_free),
    .result_holding(result_holding),
    .frame_captured(frame_captured),
    .frame_dropped(frame_dropped),
    .result_done(result_done),
    .collect_begin(collect_begin),
    .collect_abort(collect_abort),
    .emitting(step_emitting),
    .phase(step_phase),
    .events(core_events),
    .step_count(step_count),
    .cycle_count(cycle_count)
  );

  lmh_hs_loader u_hs_loader (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .begin_load(lanes_start),
    .hidden(step_hidden),
    .discard(load_discard),
    .packet_open(packet_open),
    .done(load_done),
    .tlast_error(tlast_error),
    .inject(collect_begin),
    .hs_tvalid(hs_tvalid),
    .hs_tready(hs_tready),
    .hs_tdata(hs_tdata),
    .hs_tlast(hs_tlast),
    .chain_valid(chain_valid[0]),
    .chain_head(chain_head[0]),
    .chain_addr(chain_addr[0]),
    .chain_data(chain_data[0]),
    .merge_valid(merge_valid[0]),
    .merge_first(merge_first[0]),
    .merge_data(merge_data[0])
  );

  lmh_weight_spine u_weight_spine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_scale(w_scale),
    .forward(weights_forward),
    .step_begin(lanes_start),
    .start(lanes_start),
    .hidden(step_hidden),
    .rows(step_rows),
    .lane_reset_n(lane_reset_n),
    .clamp_enable(clamp_enable),
    .power_good_pin(pwr_lane_good),
    .lane_valid(lane_wt_valid),
    .lane_data(lane_wt_data),
    .lane_scale(lane_wt_scale),
    .lane_scale_valid(lane_wt_scale_valid),
    .lane_start(lane_ctl_start),
    .lane_hidden(lane_ctl_hidden),
    .lane_rows(lane_ctl_rows),
    .lane_rst_n(lane_rst_n),
    .lane_clamp(lane_clamp),
    .lane_final(lane_final),
    .lane_nonfinite(lane_nonfinite),
    .all_final(all_final),
    .any_nonfinite(any_nonfinite)
  );

  lmh_clamp #(.WIDTH(MERGE_BITS + 2)) u_clamp_merge (
    .d({lane7_merge_valid, lane7_merge_first, lane7_merge_data}),
    .clamp(lane_clamp[7]),
    .q({result_merge_valid, result_merge_first, result_merge_data})
  );

  lmh_result_unit u_result_unit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .collect_begin(collect_begin),
    .collect_abort(collect_abort),
    .engine(step_engine),
    .free(result_free),
    .holding(result_holding),
    .frame_captured(frame_captured),
    .frame_dropped(frame_dropped),
    .done(result_done),
    .merge_valid(result_merge_valid),
    .merge_first(result_merge_first),
    .merge_data(result_merge_data),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast)
  );

  // Lanes, west to east

  lmh_lane u_lane0 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[0]),
    .hs_in_valid(chain_valid[0]),
    .hs_in_head(chain_head[0]),
    .hs_in_addr(chain_addr[0]),
    .hs_in_data(chain_data[0]),
    .hs_out_valid(chain_valid[1]),
    .hs_out_head(chain_head[1]),
    .hs_out_addr(chain_addr[1]),
    .hs_out_data(chain_data[1]),
    .mg_in_valid(merge_valid[0]),
    .mg_in_first(merge_first[0]),
    .mg_in_data(merge_data[0]),
    .mg_out_valid(merge_valid[1]),
    .mg_out_first(merge_first[1]),
    .mg_out_data(merge_data[1]),
    .wt_valid(lane_wt_valid[0]),
    .wt_data(lane_wt_data[0]),
    .wt_scale(lane_wt_scale[0]),
    .wt_scale_valid(lane_wt_scale_valid[0]),
    .ctl_start(lane_ctl_start[0]),
    .ctl_hidden(lane_ctl_hidden[0]),
    .ctl_rows(lane_ctl_rows[0]),
    .ctl_lane(3'd0),
    .sts_final(lane_final_raw[0]),
    .sts_nonfinite(lane_nonfinite_raw[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(lane_scan_raw[0])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane0 (
    .d({lane_scan_raw[0], lane_nonfinite_raw[0], lane_final_raw[0]}),
    .clamp(lane_clamp[0]),
    .q({scan_out[3:0], lane_nonfinite[0], lane_final[0]})
  );

  lmh_lane u_lane1 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[1]),
    .hs_in_valid(chain_valid[1]),
    .hs_in_head(chain_head[1]),
    .hs_in_addr(chain_addr[1]),
    .hs_in_data(chain_data[1]),
    .hs_out_valid(chain_valid[2]),
    .hs_out_head(chain_head[2]),
    .hs_out_addr(chain_addr[2]),
    .hs_out_data(chain_data[2]),
    .mg_in_valid(merge_valid[1]),
    .mg_in_first(merge_first[1]),
    .mg_in_data(merge_data[1]),
    .mg_out_valid(merge_valid[2]),
    .mg_out_first(merge_first[2]),
    .mg_out_data(merge_data[2]),
    .wt_valid(lane_wt_valid[1]),
    .wt_data(lane_wt_data[1]),
    .wt_scale(lane_wt_scale[1]),
    .wt_scale_valid(lane_wt_scale_valid[1]),
    .ctl_start(lane_ctl_start[1]),
    .ctl_hidden(lane_ctl_hidden[1]),
    .ctl_rows(lane_ctl_rows[1]),
    .ctl_lane(3'd1),
    .sts_final(lane_final_raw[1]),
    .sts_nonfinite(lane_nonfinite_raw[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(lane_scan_raw[1])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane1 (
    .d({lane_scan_raw[1], lane_nonfinite_raw[1], lane_final_raw[1]}),
    .clamp(lane_clamp[1]),
    .q({scan_out[7:4], lane_nonfinite[1], lane_final[1]})
  );

  lmh_lane u_lane2 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[2]),
    .hs_in_valid(chain_valid[2]),
    .hs_in_head(chain_head[2]),
    .hs_in_addr(chain_addr[2]),
    .hs_in_data(chain_data[2]),
    .hs_out_valid(chain_valid[3]),
    .hs_out_head(chain_head[3]),
    .hs_out_addr(chain_addr[3]),
    .hs_out_data(chain_data[3]),
    .mg_in_valid(merge_valid[2]),
    .mg_in_first(merge_first[2]),
    .mg_in_data(merge_data[2]),
    .mg_out_valid(merge_valid[3]),
    .mg_out_first(merge_first[3]),
    .mg_out_data(merge_data[3]),
    .wt_valid(lane_wt_valid[2]),
    .wt_data(lane_wt_data[2]),
    .wt_scale(lane_wt_scale[2]),
    .wt_scale_valid(lane_wt_scale_valid[2]),
    .ctl_start(lane_ctl_start[2]),
    .ctl_hidden(lane_ctl_hidden[2]),
    .ctl_rows(lane_ctl_rows[2]),
    .ctl_lane(3'd2),
    .sts_final(lane_final_raw[2]),
    .sts_nonfinite(lane_nonfinite_raw[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(lane_scan_raw[2])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane2 (
    .d({lane_scan_raw[2], lane_nonfinite_raw[2], lane_final_raw[2]}),
    .clamp(lane_clamp[2]),
    .q({scan_out[11:8], lane_nonfinite[2], lane_final[2]})
  );

  lmh_lane u_lane3 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[3]),
    .hs_in_valid(chain_valid[3]),
    .hs_in_head(chain_head[3]),
    .hs_in_addr(chain_addr[3]),
    .hs_in_data(chain_data[3]),
    .hs_out_valid(chain_valid[4]),
    .hs_out_head(chain_head[4]),
    .hs_out_addr(chain_addr[4]),
    .hs_out_data(chain_data[4]),
    .mg_in_valid(merge_valid[3]),
    .mg_in_first(merge_first[3]),
    .mg_in_data(merge_data[3]),
    .mg_out_valid(merge_valid[4]),
    .mg_out_first(merge_first[4]),
    .mg_out_data(merge_data[4]),
    .wt_valid(lane_wt_valid[3]),
    .wt_data(lane_wt_data[3]),
    .wt_scale(lane_wt_scale[3]),
    .wt_scale_valid(lane_wt_scale_valid[3]),
    .ctl_start(lane_ctl_start[3]),
    .ctl_hidden(lane_ctl_hidden[3]),
    .ctl_rows(lane_ctl_rows[3]),
    .ctl_lane(3'd3),
    .sts_final(lane_final_raw[3]),
    .sts_nonfinite(lane_nonfinite_raw[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(lane_scan_raw[3])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane3 (
    .d({lane_scan_raw[3], lane_nonfinite_raw[3], lane_final_raw[3]}),
    .clamp(lane_clamp[3]),
    .q({scan_out[15:12], lane_nonfinite[3], lane_final[3]})
  );

  lmh_lane u_lane4 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[4]),
    .hs_in_valid(chain_valid[4]),
    .hs_in_head(chain_head[4]),
    .hs_in_addr(chain_addr[4]),
    .hs_in_data(chain_data[4]),
    .hs_out_valid(chain_valid[5]),
    .hs_out_head(chain_head[5]),
    .hs_out_addr(chain_addr[5]),
    .hs_out_data(chain_data[5]),
    .mg_in_valid(merge_valid[4]),
    .mg_in_first(merge_first[4]),
    .mg_in_data(merge_data[4]),
    .mg_out_valid(merge_valid[5]),
    .mg_out_first(merge_first[5]),
    .mg_out_data(merge_data[5]),
    .wt_valid(lane_wt_valid[4]),
    .wt_data(lane_wt_data[4]),
    .wt_scale(lane_wt_scale[4]),
    .wt_scale_valid(lane_wt_scale_valid[4]),
    .ctl_start(lane_ctl_start[4]),
    .ctl_hidden(lane_ctl_hidden[4]),
    .ctl_rows(lane_ctl_rows[4]),
    .ctl_lane(3'd4),
    .sts_final(lane_final_raw[4]),
    .sts_nonfinite(lane_nonfinite_raw[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(lane_scan_raw[4])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane4 (
    .d({lane_scan_raw[4], lane_nonfinite_raw[4], lane_final_raw[4]}),
    .clamp(lane_clamp[4]),
    .q({scan_out[19:16], lane_nonfinite[4], lane_final[4]})
  );

  lmh_lane u_lane5 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[5]),
    .hs_in_valid(chain_valid[5]),
    .hs_in_head(chain_head[5]),
    .hs_in_addr(chain_addr[5]),
    .hs_in_data(chain_data[5]),
    .hs_out_valid(chain_valid[6]),
    .hs_out_head(chain_head[6]),
    .hs_out_addr(chain_addr[6]),
    .hs_out_data(chain_data[6]),
    .mg_in_valid(merge_valid[5]),
    .mg_in_first(merge_first[5]),
    .mg_in_data(merge_data[5]),
    .mg_out_valid(merge_valid[6]),
    .mg_out_first(merge_first[6]),
    .mg_out_data(merge_data[6]),
    .wt_valid(lane_wt_valid[5]),
    .wt_data(lane_wt_data[5]),
    .wt_scale(lane_wt_scale[5]),
    .wt_scale_valid(lane_wt_scale_valid[5]),
    .ctl_start(lane_ctl_start[5]),
    .ctl_hidden(lane_ctl_hidden[5]),
    .ctl_rows(lane_ctl_rows[5]),
    .ctl_lane(3'd5),
    .sts_final(lane_final_raw[5]),
    .sts_nonfinite(lane_nonfinite_raw[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(lane_scan_raw[5])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane5 (
    .d({lane_scan_raw[5], lane_nonfinite_raw[5], lane_final_raw[5]}),
    .clamp(lane_clamp[5]),
    .q({scan_out[23:20], lane_nonfinite[5], lane_final[5]})
  );

  lmh_lane u_lane6 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[6]),
    .hs_in_valid(chain_valid[6]),
    .hs_in_head(chain_head[6]),
    .hs_in_addr(chain_addr[6]),
    .hs_in_data(chain_data[6]),
    .hs_out_valid(chain_valid[7]),
    .hs_out_head(chain_head[7]),
    .hs_out_addr(chain_addr[7]),
    .hs_out_data(chain_data[7]),
    .mg_in_valid(merge_valid[6]),
    .mg_in_first(merge_first[6]),
    .mg_in_data(merge_data[6]),
    .mg_out_valid(merge_valid[7]),
    .mg_out_first(merge_first[7]),
    .mg_out_data(merge_data[7]),
    .wt_valid(lane_wt_valid[6]),
    .wt_data(lane_wt_data[6]),
    .wt_scale(lane_wt_scale[6]),
    .wt_scale_valid(lane_wt_scale_valid[6]),
    .ctl_start(lane_ctl_start[6]),
    .ctl_hidden(lane_ctl_hidden[6]),
    .ctl_rows(lane_ctl_rows[6]),
    .ctl_lane(3'd6),
    .sts_final(lane_final_raw[6]),
    .sts_nonfinite(lane_nonfinite_raw[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(lane_scan_raw[6])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane6 (
    .d({lane_scan_raw[6], lane_nonfinite_raw[6], lane_final_raw[6]}),
    .clamp(lane_clamp[6]),
    .q({scan_out[27:24], lane_nonfinite[6], lane_final[6]})
  );

  lmh_lane u_lane7 (
    .clk(lane_clk),
    .rst_n(lane_rst_n[7]),
    .hs_in_valid(chain_valid[7]),
    .hs_in_head(chain_head[7]),
    .hs_in_addr(chain_addr[7]),
    .hs_in_data(chain_data[7]),
    .hs_out_valid(),
    .hs_out_head(),
    .hs_out_addr(),
    .hs_out_data(),
    .mg_in_valid(merge_valid[7]),
    .mg_in_first(merge_first[7]),
    .mg_in_data(merge_data[7]),
    .mg_out_valid(lane7_merge_valid),
    .mg_out_first(lane7_merge_first),
    .mg_out_data(lane7_merge_data),
    .wt_valid(lane_wt_valid[7]),
    .wt_data(lane_wt_data[7]),
    .wt_scale(lane_wt_scale[7]),
    .wt_scale_valid(lane_wt_scale_valid[7]),
    .ctl_start(lane_ctl_start[7]),
    .ctl_hidden(lane_ctl_hidden[7]),
    .ctl_rows(lane_ctl_rows[7]),
    .ctl_lane(3'd7),
    .sts_final(lane_final_raw[7]),
    .sts_nonfinite(lane_nonfinite_raw[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(lane_scan_raw[7])
  );

  lmh_clamp #(.WIDTH(6)) u_clamp_lane7 (
    .d({lane_scan_raw[7], lane_nonfinite_raw[7], lane_final_raw[7]}),
    .clamp(lane_clamp[7]),
    .q({scan_out[31:28], lane_nonfinite[7], lane_final[7]})
  );

  // The top's own chains are stitched after placement
  assign scan_out[36:32] = 5'd0;

endmodule
