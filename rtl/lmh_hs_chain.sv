// Hidden-state chain and the port mux of the four hidden-state SRAMs
//
// A chain word is captured at the west pins, written into its head's SRAM
// from that register and sent on to the east pins one cycle later, so it
// leaves exactly two cycles after it arrived. Load and compute never
// overlap, so a chain write and an array read never meet on one SRAM.
module lmh_hs_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // West pins
  input  logic         hs_in_valid,
  input  logic [1:0]   hs_in_head,
  input  logic [7:0]   hs_in_addr,
  input  logic [127:0] hs_in_data,

  // East pins
  output logic         hs_out_valid,
  output logic [1:0]   hs_out_head,
  output logic [7:0]   hs_out_addr,
  output logic [127:0] hs_out_data,

  // Dot array reads
  input  logic         read_enable,
  input  logic [7:0]   read_addr,

  // SRAM ports, one enable and write strobe per head
  output logic [3:0]   sram_ce,
  output logic [3:0]   sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata
);

  logic         word_valid;
  logic [1:0]   word_head;
  logic [7:0]   word_addr;
  logic [127:0] word_data;

  // West register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= hs_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_head <= hs_in_head;
    word_addr <= hs_in_addr;
    word_data <= hs_in_data;
  end

  // East register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_out_valid <= 1'b0;
    end else begin
      hs_out_valid <= word_valid;
    end
  end

  // The east word is zero between words and in reset
  always_ff @(posedge clk) begin
    if (word_valid) begin
      hs_out_head <= word_head;
      hs_out_addr <= word_addr;
      hs_out_data <= word_data;
    end else begin
      hs_out_head <= 2'd0;
      hs_out_addr <= 8'd0;
      hs_out_data <= '0;
    end
  end

  // SRAM ports
  always_comb begin
    for (int head = 0; head < 4; head++) begin
      sram_we[head] = word_valid && (word_head == 2'(head));
      sram_ce[head] = sram_we[head] || read_enable;
    end
  end

  assign sram_addr = word_valid ? word_addr : read_addr;
  assign sram_wdata = word_data;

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

  load_compute_apart: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(word_valid && read_enable));

endmodule
