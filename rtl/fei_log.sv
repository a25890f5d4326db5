module fei_log (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         enable,
  input  logic         wrap,
  input  logic         clear,

  input  logic         record_valid,
  input  logic [127:0] record,

  input  logic         read,
  input  logic [6:0]   read_entry,
  output logic         read_done,
  output logic [127:0] holding,

  output logic [31:0]  state,
  output logic         full_event,
  output logic         drop_event
);

  logic         incoming;
  logic         buffer_valid;
  logic [127:0] buffer_record;
  logic         buffer_load;
  logic         buffer_clock;
  logic         commit;
  logic         full;
  logic         store;
  logic         overflow;
  logic [6:0]   next_entry;
  logic [7:0]   held;
  logic [15:0]  dropped;
  logic [127:0] write_record;
  logic         read_pending;
  logic         holding_clock;
  logic [1:0][63:0] read_data;

  assign incoming = record_valid & enable;
  assign full = (held == 8'd128);

  // A read of the macros goes first. The record that meets it waits in the
  // buffer, and a second record that finds the buffer taken is dropped.
  assign buffer_load = incoming & (read | buffer_valid);
  assign overflow = incoming & read & buffer_valid;
  assign commit = ~read & (buffer_valid | incoming) & ~clear;
  assign store = commit & (~full | wrap);
  assign write_record = buffer_valid ? buffer_record : record;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (commit) begin
      buffer_valid <= 1'b0;
    end
  end

  fei_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (buffer_load & ~overflow),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_record <= record;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_entry <= 7'd0;
      held <= 8'd0;
      dropped <= 16'd0;
      full_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      full_event <= store & (held == 8'd127);
      drop_event <= overflow | (commit & ~store);
      if (store) begin
        next_entry <= next_entry + 7'd1;
        if (!full) begin
          held <= held + 8'd1;
        end
      end
      if ((overflow || (commit && !store)) && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  assign state = {dropped, full, next_entry, held};

  // words 0 and 1 in the first macro, 2 and 3 in the second
  for (genvar m = 0; m < 2; m++) begin : bank
    fei_sram_1p u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (read | store),
      .write_enable (~read),
      .address      (read ? read_entry : next_entry),
      .write_data   (write_record[64*m+:64]),
      .read_data    (read_data[m])
    );
  end

  // holding register, loaded the cycle after the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read;
      read_done <= read_pending;
    end
  end

  fei_clock_gate u_holding_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= read_data;
  end

endmodule
