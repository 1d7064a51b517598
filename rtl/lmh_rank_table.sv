// Rank order of one head's best-eight list
//
// Rank r of the list lives in SRAM slot slot[r], and valid[r] tells whether
// that rank holds an entry. Valid entries always take the lowest ranks, so
// the slot at rank 7 is the one a new candidate replaces. The entry at rank 7
// is also kept here, so that a new candidate can be tested against it at once.
module lmh_rank_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  // Insertion at a rank, with the entries that may become the eighth best
  input  logic            insert,
  input  logic [2:0]      position,
  input  logic [44:0]     candidate,
  input  logic [44:0]     seventh,

  output logic [7:0][2:0] slot,
  output logic [7:0]      valid,
  output logic [45:0]     eighth
);

  logic [44:0] eighth_entry;

  // Slot and valid of each rank. A new step clears the valid bits only,
  // because any order of the slots will do for an empty list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int rank = 0; rank < 8; rank++) begin
        slot[rank] <= 3'(rank);
      end
    end else if (insert) begin
      if (position == 3'd0) begin
        slot[0] <= slot[7];
      end
      for (int rank = 1; rank < 8; rank++) begin
        if (3'(rank) == position) begin
          slot[rank] <= slot[7];
        end else if (3'(rank) > position) begin
          slot[rank] <= slot[rank - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else if (insert) begin
      if (position == 3'd0) begin
        valid[0] <= 1'b1;
      end
      for (int rank = 1; rank < 8; rank++) begin
        if (3'(rank) == position) begin
          valid[rank] <= 1'b1;
        end else if (3'(rank) > position) begin
          valid[rank] <= valid[rank - 1];
        end
      end
    end
  end

  // Eighth best: the new entry itself, or the old seventh pushed down
  always_ff @(posedge clk) begin
    if (insert) begin
      eighth_entry <= (position == 3'd7) ? candidate : seventh;
    end
  end

  assign eighth = {valid[7], eighth_entry};

endmodule
