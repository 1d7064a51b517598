// Carries the core's status levels and events to the fabric clock by a
// four-phase request and acknowledge handshake, one snapshot per round trip.
// Events that arrive while a snapshot is crossing are collected and go with
// the next one, so none is lost or counted twice. While restart is high the
// fabric copy holds zero and incoming snapshots are dropped.
module lmh_status_crossing #(
  parameter int LEVEL_WIDTH = 70,
  parameter int EVENT_WIDTH = 6
) (
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic [LEVEL_WIDTH-1:0] core_levels,
  input  logic [EVENT_WIDTH-1:0] core_events,

  input  logic                   fabric_clk,
  input  logic                   fabric_reset_n,
  input  logic                   restart,
  output logic [LEVEL_WIDTH-1:0] levels,
  output logic [EVENT_WIDTH-1:0] events
);

  logic                   request;
  logic [LEVEL_WIDTH-1:0] bundle_levels;
  logic [EVENT_WIDTH-1:0] bundle_events;
  logic [EVENT_WIDTH-1:0] pending;
  logic                   load;
  logic [4:0]             settle_count;
  logic                   settled;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic                   request_sync;
  logic                   armed;
  logic                   capture;

  // Core side

  // After a core reset the side waits 16 cycles before its first request, so
  // that a request cut short by the reset has been taken or dropped by the
  // fabric side before the snapshot changes.
  assign settled = settle_count[4];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign load = !request & !acknowledge_sync & settled;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request <= 1'b0;
      pending <= '0;
    end else if (load) begin
      request <= 1'b1;
      pending <= core_events;
    end else begin
      pending <= pending | core_events;
      if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      bundle_levels <= core_levels;
      bundle_events <= pending;
    end
  end

  lmh_sync u_acknowledge_sync (
    .clk(core_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Fabric side

  lmh_sync u_request_sync (
    .clk(fabric_clk),
    .d(request),
    .q(request_sync)
  );

  // A snapshot already offered when the fabric leaves reset updates the
  // levels, but its events belong to the time before the reset and are dropped.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign capture = request_sync & !acknowledge & !restart;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      acknowledge <= 1'b0;
      levels <= '0;
      events <= '0;
    end else begin
      acknowledge <= request_sync;
      if (restart) begin
        levels <= '0;
      end else if (capture) begin
        levels <= bundle_levels;
      end
      events <= capture & armed ? bundle_events : '0;
    end
  end

endmodule
