// Hidden-state loader and frame feed, at the west end next to lane 0. A pin
// stage holds hs_tready and the packet state and registers every beat with no
// logic in front; the next stage checks hs_tlast against the count and sends
// each beat to lane 0 as two chain words, low half first. The packet stays open
// from its start until the first hs_tlast taken, and after an error the rest of
// it is taken and dropped. At the merge the same column feeds lane 0 the empty
// frame.
module lmh_hs_loader
  import lmh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       begin_load,
  input  logic [HIDDEN_BITS-1:0]     hidden,
  input  logic                       discard,
  output logic                       packet_open,
  output logic                       done,
  output logic                       tlast_error,
  input  logic                       inject,

  input  logic                       hs_tvalid,
  output logic                       hs_tready,
  input  logic [255:0]               hs_tdata,
  input  logic                       hs_tlast,

  output logic                       chain_valid,
  output logic [1:0]                 chain_head,
  output logic [CHAIN_ADDR_BITS-1:0] chain_addr,
  output logic [CHAIN_BITS-1:0]      chain_data,

  output logic                       merge_valid,
  output logic                       merge_first,
  output logic [MERGE_BITS-1:0]      merge_data
);

  // The last word of the packet passes lane 7's chain register within two
  // cycles a lane after it leaves the loader; four cycles of margin on top.
  localparam int DRAIN_CYCLES = 2 * LANES + 4;

  logic                   begin_seen;
  logic                   discard_seen;
  logic [HIDDEN_BITS-1:0] step_hidden;
  logic                   open;
  logic                   accept;
  logic                   taken;
  logic [255:0]           beat;
  logic                   beat_last;

  logic [6:0]             beat_count;
  logic [1:0]             head_count;
  logic [7:0]             next_to_last;
  logic                   last_in_head;
  logic                   last_head;
  logic                   last_beat;
  logic                   failed;
  logic                   checking;
  logic                   error_now;
  logic                   forward;
  logic                   high_pending;
  logic [CHAIN_BITS-1:0]  high_data;
  logic [1:0]             high_head;
  logic [6:0]             high_index;
  logic                   draining;
  logic [4:0]             drain_count;

  logic                   inject_seen;
  logic                   injecting;
  logic [5:0]             inject_count;
  logic [3:0]             inject_slot;
  logic                   merge_max;

  // Requests from the sequencer, registered on arrival

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_seen <= 1'b0;
      discard_seen <= 1'b0;
      inject_seen <= 1'b0;
    end else begin
      begin_seen <= begin_load;
      discard_seen <= discard;
      inject_seen <= inject;
    end
  end

  always_ff @(posedge clk) begin
    step_hidden <= hidden;
    next_to_last <= step_hidden[12:5] - 8'd2;
  end

  // Pin stage: a beat is taken at most every other cycle, and the packet
  // closes on the first hs_tlast taken

  assign accept = hs_tvalid & hs_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      hs_tready <= 1'b0;
      taken <= 1'b0;
    end else begin
      open <= begin_seen | (open & !(accept & hs_tlast));
      hs_tready <= begin_seen | (open & !accept);
      taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat <= hs_tdata;
    beat_last <= hs_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= open;
    end
  end

  // Check stage: the count moves once a beat, and beats are two cycles apart

  assign last_beat = last_head & last_in_head;
  assign checking = !failed & !discard_seen;
  assign error_now = taken & checking & (beat_last != last_beat);
  assign forward = taken & checking & !error_now;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_seen) begin
      beat_count <= '0;
      head_count <= '0;
      last_in_head <= 1'b0;
      last_head <= 1'b0;
    end else if (taken) begin
      if (last_in_head) begin
        beat_count <= '0;
        head_count <= head_count + 2'd1;
        last_head <= head_count == 2'd2;
        last_in_head <= 1'b0;
      end else begin
        beat_count <= beat_count + 7'd1;
        last_in_head <= {1'b0, beat_count} == next_to_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      if (begin_seen) begin
        failed <= 1'b0;
      end else if (error_now) begin
        failed <= 1'b1;
      end
      tlast_error <= error_now;
    end
  end

  // Two chain words a beat

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      chain_valid <= forward | high_pending;
      high_pending <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (high_pending) begin
      chain_head <= high_head;
      chain_addr <= {high_index, 1'b1};
      chain_data <= high_data;
    end else begin
      chain_head <= head_count;
      chain_addr <= {beat_count, 1'b0};
      chain_data <= beat[127:0];
    end
    high_head <= head_count;
    high_index <= beat_count;
    high_data <= beat[255:128];
  end

  // Load done once the last word has passed the chain

  always_ff @(posedge clk) begin
    if (!rst_n || begin_seen || discard_seen) begin
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      if (forward && last_beat) begin
        draining <= 1'b1;
      end else if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
        draining <= 1'b0;
      end
      if (draining) begin
        drain_count <= drain_count + 5'd1;
      end
      done <= draining & (drain_count == 5'(DRAIN_CYCLES - 1));
    end
  end

  // Empty frame for the merge: m = -infinity and s = +0 for every head, no
  // candidates

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injecting <= 1'b0;
      inject_count <= '0;
      inject_slot <= '0;
    end else if (inject_seen) begin
      injecting <= 1'b1;
      inject_count <= '0;
      inject_slot <= '0;
    end else if (injecting) begin
      injecting <= inject_count != 6'(FRAME_WORDS - 1);
      inject_count <= inject_count + 6'd1;
      inject_slot <= inject_slot == 4'd9 ? 4'd0 : inject_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_max <= 1'b0;
    end else begin
      merge_valid <= injecting;
      merge_first <= injecting & (inject_count == 6'd0);
      merge_max <= injecting & (inject_slot == 4'd0);
    end
  end

  assign merge_data = merge_max ? {14'd0, FP32_NEG_INF} : '0;

endmodule
