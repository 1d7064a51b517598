// Lane partition: 1,024 rows of the vocabulary head against four hidden states
//
// Every port is registered next to its pin. The hidden-state chain fills the
// four SRAMs during load, the dot array and the log-sum-exp work through the
// rows during compute while the candidate unit keeps the best eight per head,
// and after the step is final the merge folds the lane into the passing frame.
module lmh_lane (
  input  logic         clk,
  input  logic         rst_n,

  // Hidden-state chain
  input  logic         hs_in_valid,
  input  logic [1:0]   hs_in_head,
  input  logic [7:0]   hs_in_addr,
  input  logic [127:0] hs_in_data,
  output logic         hs_out_valid,
  output logic [1:0]   hs_out_head,
  output logic [7:0]   hs_out_addr,
  output logic [127:0] hs_out_data,

  // Merge chain
  input  logic         mg_in_valid,
  input  logic         mg_in_first,
  input  logic [45:0]  mg_in_data,
  output logic         mg_out_valid,
  output logic         mg_out_first,
  output logic [45:0]  mg_out_data,

  // Weight slice
  input  logic         wt_valid,
  input  logic [63:0]  wt_data,
  input  logic [7:0]   wt_scale,
  input  logic         wt_scale_valid,

  // Control and status
  input  logic         ctl_start,
  input  logic [12:0]  ctl_hidden,
  input  logic [10:0]  ctl_rows,
  input  logic [2:0]   ctl_lane,
  output logic         sts_final,
  output logic         sts_nonfinite,

  // Scan, stitched in the layout flow
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         lane_rst_n;
  logic         slice_valid;
  logic [63:0]  slice_data;
  logic [7:0]   slice_scale;
  logic         slice_scale_valid;
  logic         step_start;
  logic [12:0]  step_hidden;
  logic [10:0]  step_rows;
  logic [2:0]   lane;
  logic         hs_read_enable;
  logic [7:0]   hs_read_addr;
  logic [3:0]   hs_sram_ce;
  logic [3:0]   hs_sram_we;
  logic [7:0]   hs_sram_addr;
  logic [127:0] hs_sram_wdata;
  logic [127:0] hs_rdata0;
  logic [127:0] hs_rdata1;
  logic [127:0] hs_rdata2;
  logic [127:0] hs_rdata3;
  logic         row_valid;
  logic [9:0]   row_index;
  logic [31:0]  row_logit0;
  logic [31:0]  row_logit1;
  logic [31:0]  row_logit2;
  logic [31:0]  row_logit3;
  logic [3:0]   row_finite;
  logic         dot_idle;
  logic         lse_idle;
  logic         candidate_idle;
  logic         lse_merge_valid;
  logic [1:0]   lse_merge_head;
  logic [3:0]   lse_merge_slot;
  logic [31:0]  lse_merge_data;
  logic [31:0]  lse_merge_result;
  logic         list_read;
  logic [1:0]   list_head;
  logic [2:0]   list_rank;
  logic [45:0]  list_data;
  logic         list_sram_ce;
  logic         list_sram_we;
  logic [4:0]   list_sram_addr;
  logic [45:0]  list_sram_wdata;
  logic [45:0]  list_sram_rdata;

  assign scan_out = 4'd0;

  // Reset register. The reset pin has a whole lane of registers to reach, so
  // it is registered like every other input. The port registers of valid
  // signals take the pin itself, so that a transfer in the first cycle after
  // reset is not lost.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Weight slice registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_scale_valid <= 1'b0;
    end else begin
      slice_valid <= wt_valid;
      slice_scale_valid <= wt_scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= wt_data;
    slice_scale <= wt_scale;
  end

  // Control
  lmh_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .port_rst_n     (rst_n),
    .ctl_start      (ctl_start),
    .ctl_hidden     (ctl_hidden),
    .ctl_rows       (ctl_rows),
    .ctl_lane       (ctl_lane),
    .sts_final      (sts_final),
    .sts_nonfinite  (sts_nonfinite),
    .step_start     (step_start),
    .step_hidden    (step_hidden),
    .step_rows      (step_rows),
    .lane           (lane),
    .row_valid      (row_valid),
    .row_finite     (row_finite),
    .dot_idle       (dot_idle),
    .lse_idle       (lse_idle),
    .candidate_idle (candidate_idle)
  );

  // Hidden states
  lmh_hs_chain u_chain (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .port_rst_n   (rst_n),
    .hs_in_valid  (hs_in_valid),
    .hs_in_head   (hs_in_head),
    .hs_in_addr   (hs_in_addr),
    .hs_in_data   (hs_in_data),
    .hs_out_valid (hs_out_valid),
    .hs_out_head  (hs_out_head),
    .hs_out_addr  (hs_out_addr),
    .hs_out_data  (hs_out_data),
    .read_enable  (hs_read_enable),
    .read_addr    (hs_read_addr),
    .sram_ce      (hs_sram_ce),
    .sram_we      (hs_sram_we),
    .sram_addr    (hs_sram_addr),
    .sram_wdata   (hs_sram_wdata)
  );

  lmh_sram_256x128 u_hs_sram0 (
    .clk   (clk),
    .ce    (hs_sram_ce[0]),
    .we    (hs_sram_we[0]),
    .addr  (hs_sram_addr),
    .wdata (hs_sram_wdata),
    .rdata (hs_rdata0)
  );

  lmh_sram_256x128 u_hs_sram1 (
    .clk   (clk),
    .ce    (hs_sram_ce[1]),
    .we    (hs_sram_we[1]),
    .addr  (hs_sram_addr),
    .wdata (hs_sram_wdata),
    .rdata (hs_rdata1)
  );

  lmh_sram_256x128 u_hs_sram2 (
    .clk   (clk),
    .ce    (hs_sram_ce[2]),
    .we    (hs_sram_we[2]),
    .addr  (hs_sram_addr),
    .wdata (hs_sram_wdata),
    .rdata (hs_rdata2)
  );

  lmh_sram_256x128 u_hs_sram3 (
    .clk   (clk),
    .ce    (hs_sram_ce[3]),
    .we    (hs_sram_we[3]),
    .addr  (hs_sram_addr),
    .wdata (hs_sram_wdata),
    .rdata (hs_rdata3)
  );

  // Rows
  lmh_dot_array u_dot (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .start          (step_start),
    .hidden         (step_hidden),
    .rows           (step_rows),
    .wt_valid       (slice_valid),
    .wt_data        (slice_data),
    .wt_scale       (slice_scale),
    .wt_scale_valid (slice_scale_valid),
    .hs_rd_en       (hs_read_enable),
    .hs_rd_addr     (hs_read_addr),
    .hs_rd_data0    (hs_rdata0),
    .hs_rd_data1    (hs_rdata1),
    .hs_rd_data2    (hs_rdata2),
    .hs_rd_data3    (hs_rdata3),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_logit0     (row_logit0),
    .row_logit1     (row_logit1),
    .row_logit2     (row_logit2),
    .row_logit3     (row_logit3),
    .row_finite     (row_finite),
    .idle           (dot_idle)
  );

  lmh_lse u_lse (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .start      (step_start),
    .row_valid  (row_valid),
    .row_logit0 (row_logit0),
    .row_logit1 (row_logit1),
    .row_logit2 (row_logit2),
    .row_logit3 (row_logit3),
    .row_finite (row_finite),
    .idle       (lse_idle),
    .mg_valid   (lse_merge_valid),
    .mg_head    (lse_merge_head),
    .mg_slot    (lse_merge_slot),
    .mg_data    (lse_merge_data),
    .mg_result  (lse_merge_result)
  );

  // Candidates
  lmh_candidate_unit u_candidates (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .start      (step_start),
    .lane       (lane),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_logit0 (row_logit0),
    .row_logit1 (row_logit1),
    .row_logit2 (row_logit2),
    .row_logit3 (row_logit3),
    .row_finite (row_finite),
    .idle       (candidate_idle),
    .list_read  (list_read),
    .list_head  (list_head),
    .list_rank  (list_rank),
    .list_data  (list_data),
    .sram_ce    (list_sram_ce),
    .sram_we    (list_sram_we),
    .sram_addr  (list_sram_addr),
    .sram_wdata (list_sram_wdata),
    .sram_rdata (list_sram_rdata)
  );

  lmh_sram_32x46 u_list_sram (
    .clk   (clk),
    .ce    (list_sram_ce),
    .we    (list_sram_we),
    .addr  (list_sram_addr),
    .wdata (list_sram_wdata),
    .rdata (list_sram_rdata)
  );

  // Merge
  lmh_merge u_merge (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .port_rst_n   (rst_n),
    .mg_in_valid  (mg_in_valid),
    .mg_in_first  (mg_in_first),
    .mg_in_data   (mg_in_data),
    .mg_out_valid (mg_out_valid),
    .mg_out_first (mg_out_first),
    .mg_out_data  (mg_out_data),
    .lse_valid    (lse_merge_valid),
    .lse_head     (lse_merge_head),
    .lse_slot     (lse_merge_slot),
    .lse_data     (lse_merge_data),
    .lse_result   (lse_merge_result),
    .list_read    (list_read),
    .list_head    (list_head),
    .list_rank    (list_rank),
    .list_data    (list_data)
  );

endmodule
