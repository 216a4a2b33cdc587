// ECO 2 logic as it goes onto the spare cells that ECO 1 left: every input is a net of eco2-K2's
// routed database.
//
// An error answer to a copy write joins the copy buffer's redo term while the budget lasts. The redo
// term reaches the released logic as one input of the gate that forms its inverse (redo_term_n below,
// one of the three terms that the gate ANDs), so the patch ANDs that input with the inverse of the
// error and budget, and the 128 entries' next state follows unchanged. The counts follow the RTL's
// registers, each group of flops behind a spare clock gate that opens only when its flops may change,
// which an error-free workload never does.

module eco2_patch (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        counts_clear,

  // The copy write answer's opcode in the ndr input buffer, from the registers' inverted outputs
  input  logic [2:0]  opcode_n,
  // Copy buffer completions of the released logic: written again, and marking the line done
  input  logic        rewrite_valid,
  input  logic        mark_valid,
  // The released input of the redo gate that is patched
  input  logic        redo_term_n,

  // Configuration answer registers 48 to 55: the scan enable as their SE pins get it, and their scan
  // inputs as routed
  input  logic        answer_scan_en,
  input  logic [7:0]  cfg_drs_data_chain,

  output logic        redo_term_patched_n,
  output logic [7:0]  cfg_drs_data_si,
  output logic        answer_scan_en_n
);

  logic       copy_write_error;
  logic       error_rewrite_n;
  logic       rewrite_counted;
  logic       undefined_counted;
  logic [5:0] rewrites;
  logic [7:0]  undefined_lines;
  logic       flags_enable;
  logic       rewrites_enable;
  logic       undefined_enable;
  logic       flags_clk;
  logic       rewrites_clk;
  logic       undefined_clk;

  // Error answer and budget
  // rewrites[5] is set once 32 error answers have been written again; its flop's QN is the budget.
  assign copy_write_error = ~&opcode_n;
  assign error_rewrite_n = ~(copy_write_error & ~rewrites[5]);

  // The patched term is on the redo path's setup, so it is one NAND2 and one INVx3 in cells (an INVx1
  // there left the redo gate 17 ps of setup slack in trial rewrite-C).
  logic redo_term_patched;
  NAND2x1_ASAP7_75t_R u_redo_term (
    .A(redo_term_n),
    .B(error_rewrite_n),
    .Y(redo_term_patched)
  );
  INVx3_ASAP7_75t_R u_redo_term_n (
    .A(redo_term_patched),
    .Y(redo_term_patched_n)
  );

  // Clock gates
  // The flags' gate opens while the buffered answer is an error, while a flag is set and in reset. The
  // counts' gates open on their flag and on the clear, and a full count loads its own value: the
  // saturation test then sits on the count's data paths, which have the whole cycle, and not on the
  // enable, which fans out to the count's gates across the die (trial rewrite-A: -63 ps at a gate's
  // enable through the AND of a 16-bit count).
  assign flags_enable = copy_write_error | rewrite_counted | undefined_counted | core_reset;
  assign rewrites_enable = counts_clear | rewrite_counted;
  assign undefined_enable = counts_clear | undefined_counted;

  ICGx1_ASAP7_75t_R u_flags_gate (
    .CLK(clk),
    .ENA(flags_enable),
    .SE(scan_en),
    .GCLK(flags_clk)
  );

  ICGx1_ASAP7_75t_R u_rewrites_gate (
    .CLK(clk),
    .ENA(rewrites_enable),
    .SE(scan_en),
    .GCLK(rewrites_clk)
  );

  ICGx1_ASAP7_75t_R u_undefined_gate (
    .CLK(clk),
    .ENA(undefined_enable),
    .SE(scan_en),
    .GCLK(undefined_clk)
  );

  // Flags
  always_ff @(posedge flags_clk) begin
    rewrite_counted <= ~core_reset & rewrite_valid & copy_write_error;
    undefined_counted <= ~core_reset & mark_valid & copy_write_error;
  end

  // Counts
  always_ff @(posedge rewrites_clk) begin
    if (counts_clear) begin
      rewrites <= 6'd0;
    end else if (~rewrites[5]) begin
      rewrites <= rewrites + 6'd1;
    end
  end

  always_ff @(posedge undefined_clk) begin
    if (counts_clear) begin
      undefined_lines <= 8'd0;
    end else if (~&undefined_lines) begin
      undefined_lines <= undefined_lines + 8'd1;
    end
  end

  // Answer registers 48 to 55
  // As ECO 1 does for bits 0 to 31: SE carries scan_en or a shown read of COPY_ERRORS, from ECO 1's
  // count selects, and SI the chain's link in shift and the count otherwise, one AO22x1 each. One INVx3
  // gives the inverted scan enable to the eight and to ID bit 32's AO22x1.
  INVx3_ASAP7_75t_R u_scan_en_n (
    .A(answer_scan_en),
    .Y(answer_scan_en_n)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_count_bit
    AO22x1_ASAP7_75t_R u_scan_mux (
      .A1(answer_scan_en),
      .A2(cfg_drs_data_chain[bit_index]),
      .B1(answer_scan_en_n),
      .B2(undefined_lines[bit_index]),
      .Y(cfg_drs_data_si[bit_index])
    );
  end

endmodule
