module fei_bridge_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fab_down,
  input  logic        request_toggle,
  input  logic [13:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        link_down,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        bus_request,
  output logic        bus_write,
  output logic [13:2] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  logic request_sync;
  logic request_seen;
  logic fab_down_seen;
  logic request;
  logic request_clock;

  always_ff @(posedge clk) begin
    link_down <= rst;
  end

  fei_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_sync)
  );

  fei_sync u_fab_down_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fab_down),
    .q   (fab_down_seen)
  );

  assign request = (request_sync != request_seen) & ~rst & ~fab_down_seen;

  // While held in reset by either domain, the last-seen register follows the
  // fabric toggle so that no reset edge looks like a request. In its own
  // reset the link half also answers an unserved request with an error, which
  // keeps both toggles equal when the fabric half is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= request_sync;
      response_toggle <= request_sync;
      bus_request <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_request <= request;
      if (bus_done) begin
        response_toggle <= ~response_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if ((request_sync != response_toggle) || fab_down_seen) begin
        response_error <= 1'b1;
      end
    end else if (bus_done) begin
      response_error <= bus_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && bus_done) begin
      response_data <= bus_rdata;
    end
  end

  // held request, sampled once its toggle is seen
  fei_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    bus_write <= request_write;
    bus_address <= request_address;
    bus_wdata <= request_wdata;
  end

endmodule
