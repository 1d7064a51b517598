// Merge of the incoming frame with the lane's own lists and partial sums
//
// Every word leaves exactly four cycles after it arrived, through the west
// register, two stages and the east register. The log-sum-exp unit folds the
// m and s words and answers two cycles after it sees them. For the candidates
// we merge two sorted lists: the incoming ones wait in an eight-entry buffer,
// the lane's own list is read from the SRAM in rank order into a second
// buffer, and one compare and select a cycle sends the better head east.
module lmh_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // West pins
  input  logic        mg_in_valid,
  input  logic        mg_in_first,
  input  logic [45:0] mg_in_data,

  // East pins
  output logic        mg_out_valid,
  output logic        mg_out_first,
  output logic [45:0] mg_out_data,

  // Log-sum-exp merge port
  output logic        lse_valid,
  output logic [1:0]  lse_head,
  output logic [3:0]  lse_slot,
  output logic [31:0] lse_data,
  input  logic [31:0] lse_result,

  // Own list, data the cycle after the read
  output logic        list_read,
  output logic [1:0]  list_head,
  output logic [2:0]  list_rank,
  input  logic [45:0] list_data
);

  logic             word_valid;
  logic             word_first;
  logic [45:0]      word_data;
  logic [1:0]       word_head;
  logic [3:0]       word_slot;
  logic             word_candidate;
  logic             stage2_valid;
  logic             stage2_first;
  logic             stage2_candidate;
  logic             stage2_load;
  logic             stage3_valid;
  logic             stage3_first;
  logic             stage3_candidate;
  logic [7:0][45:0] incoming;
  logic [7:0][45:0] own;
  logic             own_fill;
  logic [2:0]       own_fill_rank;
  logic [45:0]      incoming_head;
  logic [45:0]      own_head;
  logic [2:0]       incoming_index;
  logic [2:0]       own_index;
  logic             incoming_wins;
  logic             frame_end;

  // West register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= mg_in_valid;
      word_first <= mg_in_first;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= mg_in_data;
  end

  // Frames are dense, so we count the place of the word in the west register
  // ahead of its arrival. The first flag only restarts the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head <= 2'd0;
      word_slot <= 4'd0;
    end else if (word_valid && word_first) begin
      word_head <= 2'd0;
      word_slot <= 4'd1;
    end else if (word_valid && word_slot == 4'd9) begin
      word_head <= word_head + 2'd1;
      word_slot <= 4'd0;
    end else if (word_valid) begin
      word_slot <= word_slot + 4'd1;
    end
  end

  assign word_candidate = word_slot != 4'd0 && word_slot != 4'd9;

  // Partial sums
  assign lse_valid = word_valid;
  assign lse_head = word_head;
  assign lse_slot = word_slot;
  assign lse_data = word_data[31:0];

  // Stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_candidate <= 1'b0;
      stage2_load <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_candidate <= 1'b0;
    end else begin
      stage2_valid <= word_valid;
      stage2_first <= word_valid && word_first;
      stage2_candidate <= word_valid && word_candidate;
      stage2_load <= word_valid && word_slot == 4'd1;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_candidate <= stage2_candidate;
    end
  end

  // Incoming candidates by their place in the frame
  always_ff @(posedge clk) begin
    if (word_valid && word_candidate) begin
      incoming[3'(word_slot - 4'd1)] <= word_data;
    end
  end

  // Own list in rank order: rank r is read while slot r is in the west register
  assign list_read = word_valid && word_slot <= 4'd7;
  assign list_head = word_head;
  assign list_rank = word_slot[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_fill <= 1'b0;
    end else begin
      own_fill <= list_read;
    end
  end

  always_ff @(posedge clk) begin
    own_fill_rank <= list_rank;
    if (own_fill) begin
      own[own_fill_rank] <= list_data;
    end
  end

  // Compare and select
  lmh_rank_compare u_select (
    .a       (incoming_head),
    .b       (own_head),
    .a_first (incoming_wins)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_index <= 3'd0;
      own_index <= 3'd0;
    end else if (stage2_load) begin
      incoming_index <= 3'd0;
      own_index <= 3'd0;
    end else if (stage3_candidate && incoming_wins) begin
      incoming_index <= incoming_index + 3'd1;
    end else if (stage3_candidate) begin
      own_index <= own_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_load) begin
      incoming_head <= incoming[0];
      own_head <= own[0];
    end else if (stage3_candidate && incoming_wins) begin
      incoming_head <= incoming[incoming_index + 3'd1];
    end else if (stage3_candidate) begin
      own_head <= own[own_index + 3'd1];
    end
  end

  // East register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mg_out_valid <= 1'b0;
      mg_out_first <= 1'b0;
    end else begin
      mg_out_valid <= stage3_valid;
      mg_out_first <= stage3_first;
    end
  end

  // The east data is zero between frames and in reset
  always_ff @(posedge clk) begin
    if (stage3_candidate && incoming_wins) begin
      mg_out_data <= incoming_head;
    end else if (stage3_candidate) begin
      mg_out_data <= own_head;
    end else if (stage3_valid) begin
      mg_out_data <= {14'd0, lse_result};
    end else begin
      mg_out_data <= '0;
    end
  end

  // Frames are 40 consecutive words. We check them in the west register,
  // where the position is known, and each word leaves exactly 3 cycles later.
  assign frame_end = word_head == 2'd0 && word_slot == 4'd0;

  // Checks start once reset has been low for four cycles in a row. The lane
  // clock can pass up to three edges before the top is in reset, and rst_n can
  // read low by chance on each of them in a two-state start.
  bit [3:0] reset_history = '0;
  bit       reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n === 1'b0};
    if (&reset_history)
      reset_seen <= 1'b1;
  end

  frame_continues: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(word_valid && !word_first) || (stage2_valid && !frame_end));
  frame_complete: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(word_valid && word_first) || frame_end);
  frame_not_cut: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) word_valid || !stage2_valid || frame_end);
  frame_leaves_whole: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(stage3_valid && !stage3_first) || mg_out_valid);

endmodule
