// Carries one command at a time from the fabric clock to the core clock by a
// four-phase request and acknowledge handshake. The fabric side holds the
// command word still from the request until the acknowledge has fallen again,
// and the core side takes the word once per request.
module lmh_cmd_crossing #(
  parameter int WIDTH = 34
) (
  input  logic             fabric_clk,
  input  logic             fabric_reset_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             busy,

  input  logic             core_clk,
  input  logic             core_reset_n,
  output logic             command_valid,
  output logic [WIDTH-1:0] command_data
);

  logic             request;
  logic [WIDTH-1:0] bundle;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             armed;
  logic [3:0]       settle_count;
  logic             settled;

  // Fabric side

  // After a fabric reset the side waits eight cycles before its first request,
  // so that an acknowledge still in flight from a request cut short by the
  // reset is seen before a new command word is loaded.
  assign settled = settle_count[3];

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The command word follows send_data while nothing crosses, so only the
  // request waits on the send decision. Once the request is up the word
  // stays still until the acknowledge has fallen again.
  assign busy = request | acknowledge_sync | !settled;

  always_ff @(posedge fabric_clk) begin
    if (!busy) begin
      bundle <= send_data;
    end
  end

  lmh_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Core side

  lmh_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  // A request already high when the core leaves reset may have been served
  // before the reset, so it is acknowledged without being executed.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      command_valid <= request_sync & !acknowledge & armed;
    end
  end

  // The command word has a reset so that no unknown reaches the decoders
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      command_data <= '0;
    end else if (request_sync && !acknowledge) begin
      command_data <= bundle;
    end
  end

endmodule
