module fei_ahb (
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        irq_level,
  output logic        irq,

  output logic        bus_request,
  output logic        bus_write,
  output logic [13:2] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  logic        fab_down;
  logic [1:0]  fab_reset_delay;
  logic        toggle_reset;
  logic        link_down;
  logic        link_down_seen;
  logic        request_toggle;
  logic [13:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_sync;
  logic        response_seen;
  logic        response;
  logic        pending;
  logic        issue;
  logic        take;
  logic        refuse;
  logic        request_clock;
  logic        wdata_clock;

  // fabric reset state for the link half
  always_ff @(posedge clk_fab) begin
    fab_down <= rst_fab;
    fab_reset_delay <= {fab_reset_delay[0], rst_fab};
  end

  // The request toggle is reset two cycles after fab_down rises, so that the
  // link half holds itself in reset before it can see the toggle change.
  // Release is not delayed, so a transfer in the first cycle is not lost.
  assign toggle_reset = rst_fab & fab_reset_delay[1];

  fei_sync u_link_down_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (link_down),
    .q   (link_down_seen)
  );

  fei_sync u_response_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (response_toggle),
    .q   (response_sync)
  );

  fei_sync u_irq_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (irq_level),
    .q   (irq)
  );

  // a response seen while nothing is pending is dropped
  always_ff @(posedge clk_fab) begin
    response_seen <= response_sync;
  end

  assign response = response_sync ^ response_seen;

  // address phase of a NONSEQ or SEQ transfer
  assign take = ahb_hsel & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11)) & ahb_hready & ahb_hreadyout;
  assign refuse = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | link_down_seen;

  // pending, hreadyout and hresp follow the fabric reset only
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      pending <= 1'b0;
      issue <= 1'b0;
      // A transfer taken in reset gets the ERROR response, so the reset
      // returns the response to OKAY only between transfers.
      if (take) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else begin
      issue <= 1'b0;
      if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (pending) begin
        if (link_down_seen || (response && response_error)) begin
          pending <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (response) begin
          pending <= 1'b0;
          ahb_hreadyout <= 1'b1;
        end
      end else if (take) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= refuse;
        pending <= ~refuse;
        issue <= ~refuse;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (pending && response) begin
      ahb_hrdata <= response_data;
    end
  end

  // request held for the link half
  fei_clock_gate u_request_gate (
    .clk     (clk_fab),
    .enable  (take & ~refuse),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= ahb_haddr[13:2];
    request_write <= ahb_hwrite;
  end

  fei_clock_gate u_wdata_gate (
    .clk     (clk_fab),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    request_wdata <= ahb_hwdata;
  end

  always_ff @(posedge clk_fab) begin
    if (toggle_reset) begin
      request_toggle <= 1'b0;
    end else if (issue && !link_down_seen) begin
      request_toggle <= ~request_toggle;
    end
  end

  fei_bridge_link u_link (
    .clk             (clk_link),
    .rst             (rst_link),
    .scan_en         (scan_en),
    .fab_down        (fab_down),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .link_down       (link_down),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_error       (bus_error),
    .bus_rdata       (bus_rdata)
  );

endmodule
