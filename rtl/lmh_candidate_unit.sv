// Best eight candidates per head, kept in the 32x46 SRAM in rank order
//
// A finished row offers one candidate per head, and the heads take turns of
// seven cycles. A candidate that ranks before its head's eighth best is
// placed by a binary search over the rank table: we read rank 3, then rank 6
// (the next eighth best), then rank 1 or 5, then an even rank, and write the
// candidate into the eighth best's slot. A row takes 28 cycles whatever its
// logits, which fits the shortest row period of 32.
module lmh_candidate_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  lane,

  // Rows from the dot array
  input  logic        row_valid,
  input  logic [9:0]  row_index,
  input  logic [31:0] row_logit0,
  input  logic [31:0] row_logit1,
  input  logic [31:0] row_logit2,
  input  logic [31:0] row_logit3,
  input  logic [3:0]  row_finite,
  output logic        idle,

  // List reads for the merge: data the next cycle, invalid entries zero
  input  logic        list_read,
  input  logic [1:0]  list_head,
  input  logic [2:0]  list_rank,
  output logic [45:0] list_data,

  // SRAM port
  output logic        sram_ce,
  output logic        sram_we,
  output logic [4:0]  sram_addr,
  output logic [45:0] sram_wdata,
  input  logic [45:0] sram_rdata
);

  logic [2:0][32:0]     waiting;
  logic [9:0]           row;
  logic [45:0]          candidate;
  logic                 candidate_finite;
  logic [45:0]          bound;
  logic                 busy;
  logic [1:0]           head;
  logic [6:0]           phase;
  logic                 qualified;
  logic [1:0]           position_high;
  logic [45:0]          probe;
  logic [44:0]          seventh;
  logic                 read_valid;
  logic [45:0]          read_entry;
  logic                 candidate_first;
  logic                 probe_first;
  logic                 searching;
  logic [3:0]           inserting;
  logic                 placing;
  logic [2:0]           search_rank;
  logic [2:0]           position;
  logic [1:0]           access_head;
  logic [2:0]           access_rank;
  logic [3:0][7:0][2:0] table_slot;
  logic [3:0][7:0]      table_valid;
  logic [3:0][45:0]     table_eighth;

  // Heads 1 to 3 of the row wait in line, finite flag above the logit
  always_ff @(posedge clk) begin
    if (row_valid) begin
      waiting[0] <= {row_finite[1], row_logit1};
      waiting[1] <= {row_finite[2], row_logit2};
      waiting[2] <= {row_finite[3], row_logit3};
      row <= row_index;
    end else if (phase[6]) begin
      waiting[0] <= waiting[1];
      waiting[1] <= waiting[2];
    end
  end

  // Candidate of the head in hand and a copy of that head's eighth best. The
  // other heads' tables stand still meanwhile, so the copy stays true.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      candidate <= {1'b1, lane, row_index, row_logit0};
      candidate_finite <= row_finite[0];
      bound <= table_eighth[0];
    end else if (phase[6]) begin
      candidate <= {1'b1, lane, row, waiting[0][31:0]};
      candidate_finite <= waiting[0][32];
      bound <= table_eighth[head + 2'd1];
    end
  end

  // Heads take turns of seven one-hot phases: 0 test against the eighth best
  // and read rank 3, 1 read rank 6, 2 and 4 decide a bit of the position and
  // read the next probe, 6 write. The phase only moves while busy.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      busy <= 1'b0;
      head <= 2'd0;
      phase <= 7'd1;
    end else if (row_valid) begin
      busy <= 1'b1;
      head <= 2'd0;
      phase <= 7'd1;
    end else if (busy && phase[6]) begin
      busy <= head != 2'd3;
      head <= head + 2'd1;
      phase <= 7'd1;
    end else if (busy) begin
      phase <= phase << 1;
    end
  end

  assign idle = !busy;

  // Compares
  lmh_rank_compare u_qualify (
    .a       (candidate),
    .b       (bound),
    .a_first (candidate_first)
  );

  lmh_rank_compare u_probe (
    .a       (probe),
    .b       (candidate),
    .a_first (probe_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      qualified <= 1'b0;
    end else if (busy && phase[0]) begin
      qualified <= candidate_finite && candidate_first;
    end
  end

  // Binary search. Rank 3 is read before the test is known, and nothing else
  // is read or written for a candidate that does not qualify.
  assign searching = (busy && phase[0]) || (qualified && (phase[1] || phase[2] || phase[4]));
  assign placing = |inserting;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      inserting <= 4'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        inserting[h] <= qualified && phase[5] && head == 2'(h);
      end
    end
  end

  always_comb begin
    if (phase[1]) begin
      search_rank = 3'd6;
    end else if (phase[2]) begin
      search_rank = {probe_first, 2'b01};
    end else if (phase[4]) begin
      search_rank = {position_high[1], probe_first, 1'b0};
    end else if (phase[6]) begin
      search_rank = 3'd7;
    end else begin
      search_rank = 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[1] || phase[3] || phase[5]) begin
      probe <= read_entry;
    end
    if (phase[2]) begin
      seventh <= read_entry[44:0];
      position_high[1] <= probe_first;
    end
    if (phase[4]) begin
      position_high[0] <= probe_first;
    end
  end

  assign position = {position_high, probe_first};

  // SRAM port, shared with the merge once the lists are final. The merge
  // drives the address whenever we are not busy, which keeps its read enable
  // out of the address path.
  assign access_head = busy ? head : list_head;
  assign access_rank = busy ? search_rank : list_rank;
  assign sram_ce = list_read || searching || placing;
  assign sram_we = placing;
  assign sram_addr = {access_head, table_slot[access_head][access_rank]};
  assign sram_wdata = candidate;

  // Read data of an empty rank is stale or unknown, so it is replaced by zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (list_read || searching) && table_valid[access_head][access_rank];
    end
  end

  assign read_entry = read_valid ? sram_rdata : '0;
  assign list_data = read_entry;

  // Rank tables
  for (genvar h = 0; h < 4; h++) begin : g_head
    lmh_rank_table u_rank (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (start),
      .insert    (inserting[h]),
      .position  (position),
      .candidate (candidate[44:0]),
      .seventh   (seventh),
      .slot      (table_slot[h]),
      .valid     (table_valid[h]),
      .eighth    (table_eighth[h])
    );
  end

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

  row_spacing: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(row_valid && busy));
  merge_after_final: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(list_read && busy));

endmodule
