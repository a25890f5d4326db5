module fei_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   in_number,
  input  logic         s2_valid,
  input  logic [319:0] s2_flit,
  input  logic         s2_clean,
  input  logic [7:0]   expected,
  input  logic         gap,
  input  logic         head,

  output logic         compare_valid,
  output logic         data_mismatch,
  output logic         poison_mismatch
);

  // header bits 10 and 11 and the CRC field are left out of the compare
  localparam logic [4:0][63:0] COMPARE_MASK = {
    64'h0000_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_F3FF
  };

  logic [7:0]   sequence_number;
  logic [1:0]   bank_select;
  logic         data_flit;
  logic         have_copy;
  logic         read_copy;
  logic         write_copy;
  logic         set_copy;
  logic         wrapped;
  logic [7:0]   s1_number;
  logic         s1_in_gap;
  logic         copy_found;
  logic [255:0] copy;
  logic [255:0] no_copy;
  logic         copy_clock;
  logic         read_valid;
  logic [1:0]   read_bank;
  logic         stored_valid;
  logic         differs_valid;
  logic [4:0]   differs;
  logic         poison_differs;

  assign sequence_number = s2_flit[7:0];
  assign bank_select = sequence_number[7:6];
  assign data_flit = s2_valid & s2_clean & (s2_flit[15:12] == 4'd1);
  assign have_copy = copy_found;
  assign read_copy = data_flit & s2_flit[11] & have_copy;
  assign write_copy = data_flit & ~read_copy;

  // A replay in place of a damaged original leaves its flag clear, since the
  // flag it read may be left from an earlier lap.
  assign set_copy = write_copy & ~head;

  // numbers from E up to S - 1 lose their copy on a sequence gap
  assign wrapped = sequence_number < expected;

  for (genvar k = 0; k < 256; k++) begin : flag
    logic at_or_after_expected;
    logic before_sequence;

    assign at_or_after_expected = (9'(k) >= {1'b0, expected});
    assign before_sequence = (9'(k) < {1'b0, sequence_number});
    assign no_copy[k] = gap & (wrapped ? (at_or_after_expected | before_sequence) : (at_or_after_expected & before_sequence));
  end

  // The copy flag of each flit is looked up in S1, as S2 of the flit ahead
  // will leave it, so that S2 drives the macro enables from registers.
  always_ff @(posedge clk) begin
    s1_number <= in_number;
  end

  assign s1_in_gap = wrapped ? ((s1_number >= expected) | (s1_number < sequence_number)) : ((s1_number >= expected) & (s1_number < sequence_number));

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_found <= 1'b0;
    end else begin
      copy_found <= (copy[s1_number] & ~(gap & s1_in_gap) & ~(head & (s1_number == sequence_number))) | (set_copy & (s1_number == sequence_number));
    end
  end

  fei_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (data_flit | rst),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (rst) begin
      copy <= '0;
    end else begin
      copy <= (copy & ~no_copy & ~({255'd0, head} << sequence_number)) | ({255'd0, set_copy} << sequence_number);
    end
  end

  // read pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      stored_valid <= 1'b0;
      differs_valid <= 1'b0;
    end else begin
      read_valid <= read_copy;
      stored_valid <= read_valid;
      differs_valid <= stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_copy) begin
      read_bank <= bank_select;
    end
  end

  // five slices, each with its four banks, bank mux, copy and compare
  for (genvar s = 0; s < 5; s++) begin : slice
    logic [3:0][63:0] bank_data;
    logic [63:0]      flit_arrived;
    logic [63:0]      flit_copy;
    logic [63:0]      stored_copy;
    logic             arrived_clock;
    logic             stored_clock;

    for (genvar b = 0; b < 4; b++) begin : bank
      fei_sram_2p u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (write_copy & (bank_select == 2'(b))),
        .write_address (sequence_number[5:0]),
        .write_data    (s2_flit[64*s+:64]),
        .read_enable   (read_copy & (bank_select == 2'(b))),
        .read_address  (sequence_number[5:0]),
        .read_data     (bank_data[b])
      );
    end

    fei_clock_gate u_arrived_gate (
      .clk     (clk),
      .enable  (read_copy),
      .scan_en (scan_en),
      .gclk    (arrived_clock)
    );

    always_ff @(posedge arrived_clock) begin
      flit_arrived <= s2_flit[64*s+:64];
    end

    fei_clock_gate u_stored_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (stored_clock)
    );

    always_ff @(posedge stored_clock) begin
      stored_copy <= bank_data[read_bank];
      flit_copy <= flit_arrived;
    end

    always_ff @(posedge clk) begin
      differs[s] <= |((stored_copy ^ flit_copy) & COMPARE_MASK[s]);
    end

    if (s == 0) begin : poison
      always_ff @(posedge clk) begin
        poison_differs <= stored_copy[10] ^ flit_copy[10];
      end
    end
  end

  assign compare_valid = differs_valid;
  assign data_mismatch = differs_valid & (|differs);
  assign poison_mismatch = differs_valid & poison_differs;

endmodule
