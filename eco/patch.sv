// ECO 1 logic as it goes onto route-F1's spare cells: every input is a net that the routed database
// already has.
//
// The inputs named *_n come from registers' inverted outputs, because the block's scan flops have
// only QN. Each group of new flops has a clock gate, because a spare flop comes with one, and the
// gates open only on an error answer, START or reset, when their flops may change. The configuration answer's registers keep their present next state except on a read of
// COPY_ERRORS (index 14) or ID (index 0), so the read decode of the released layout stays as it is.
// Equivalence with the patched RTL is proved on the whole block after layout.

module eco1_patch (
  input  logic        clk,
  input  logic        scan_en,

  // Core reset, built as the reset module builds it
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        reset_sync_n,

  // East inputs after their port buffers
  input  logic        rp_drs_valid,
  input  logic [2:0]  rp_drs_opcode,
  input  logic [15:7] rp_drs_tag,
  input  logic        rp_drs_poison,
  input  logic        rp_ndr_valid,
  input  logic [2:0]  rp_ndr_opcode,
  input  logic [15:7] rp_ndr_tag,

  // Register outputs
  input  logic        drs_in_ready_n,
  input  logic        ndr_in_ready_n,
  input  logic [6:0]  mig_id_n,
  input  logic        start_n,
  input  logic        cfg_drs_valid_n,
  input  logic        req_valid_n,
  input  logic [3:0]  req_opcode_n,
  input  logic [6:0]  req_index_n,
  input  logic        rwd_valid_n,
  input  logic        rwd_turn_n,
  input  logic        held_out_valid_n,
  input  logic        held_out_write_n,

  // Configuration answer, next state as routed
  input  logic [33:0] cfg_drs_data_next,
  input  logic [2:0]  cfg_drs_opcode_next,

  output logic        drs_poison_in,
  output logic [33:0] cfg_drs_data_patched,
  output logic [2:0]  cfg_drs_opcode_patched
);

  localparam logic [3:0] OPCODE_CONFIG = 4'hE;
  localparam logic [6:0] INDEX_ID = 7'd0;
  localparam logic [6:0] INDEX_COPY_ERRORS = 7'd14;

  logic        reset;
  logic        input_read_error;
  logic        input_write_error;
  logic        copy_read_error;
  logic        copy_write_error;
  logic [15:0] copy_read_errors;
  logic [15:0] copy_write_errors;
  logic        replay_valid;
  logic        read_taken;
  logic        read_errors;
  logic        read_id;
  logic        next_read_error;
  logic        next_write_error;
  logic        clear_counts;
  logic        flags_enable;
  logic        read_count_enable;
  logic        write_count_enable;
  logic        flags_clk;
  logic        read_count_clk;
  logic        write_count_clk;
  logic        show_counts;
  logic [31:0] counts;
  logic        not_read_id;
  logic        not_read_errors;

  assign reset = scan_mode ? ~core_rst_n : reset_sync_n;

  // Error answers
  assign input_read_error = rp_drs_tag[15] & ~rp_drs_tag[14] & (|rp_drs_opcode);
  assign input_write_error = rp_ndr_tag[15] & rp_ndr_tag[14] & (|rp_ndr_opcode);
  assign drs_poison_in = rp_drs_poison | input_read_error;

  assign next_read_error = rp_drs_valid & ~drs_in_ready_n & input_read_error & (rp_drs_tag[13:7] == ~mig_id_n);
  assign next_write_error = rp_ndr_valid & ~ndr_in_ready_n & input_write_error & (rp_ndr_tag[13:7] == ~mig_id_n);

  // Clock gates
  assign clear_counts = reset | ~start_n;
  // The flags' gate opens on every error answer to a copy, whichever migration it names and whether the
  // input takes it: the flags then load their next state, which differs from the present one only on
  // such an answer or while a flag is set. The tag compare and the ready stay off the gate's enable,
  // whose setup at the gate is long.
  assign flags_enable = reset | copy_read_error | copy_write_error
                      | (rp_drs_valid & input_read_error) | (rp_ndr_valid & input_write_error);
  assign read_count_enable = clear_counts | copy_read_error;
  assign write_count_enable = clear_counts | copy_write_error;

  ICGx1_ASAP7_75t_R u_flags_gate (
    .CLK(clk),
    .ENA(flags_enable),
    .SE(scan_en),
    .GCLK(flags_clk)
  );

  ICGx1_ASAP7_75t_R u_read_count_gate (
    .CLK(clk),
    .ENA(read_count_enable),
    .SE(scan_en),
    .GCLK(read_count_clk)
  );

  ICGx1_ASAP7_75t_R u_write_count_gate (
    .CLK(clk),
    .ENA(write_count_enable),
    .SE(scan_en),
    .GCLK(write_count_clk)
  );

  // Flags
  always_ff @(posedge flags_clk) begin
    if (reset) begin
      copy_read_error <= 1'b0;
      copy_write_error <= 1'b0;
    end else begin
      copy_read_error <= next_read_error;
      copy_write_error <= next_write_error;
    end
  end

  // Counts
  // The gates open on every error answer, so a count that has saturated is held in its next state. The
  // saturation test stays off the gate's enable, whose setup at the gate is long.
  always_ff @(posedge read_count_clk) begin
    if (clear_counts) begin
      copy_read_errors <= 16'd0;
    end else if (~&copy_read_errors) begin
      copy_read_errors <= copy_read_errors + 16'd1;
    end
  end

  always_ff @(posedge write_count_clk) begin
    if (clear_counts) begin
      copy_write_errors <= 16'd0;
    end else if (~&copy_write_errors) begin
      copy_write_errors <= copy_write_errors + 16'd1;
    end
  end

  // CfgRd taken from the req buffer
  // The steering stage takes the req head when no replay waits and the rwd head does not have its
  // turn, and the register file takes a read when no answer waits.
  assign replay_valid = ~held_out_valid_n & held_out_write_n;
  assign read_taken = ~replay_valid & ~req_valid_n & ~(~rwd_valid_n & ~rwd_turn_n)
                    & (~req_opcode_n == OPCODE_CONFIG) & cfg_drs_valid_n;
  assign read_errors = read_taken & (~req_index_n == INDEX_COPY_ERRORS);
  assign read_id = read_taken & (~req_index_n == INDEX_ID);

  // Answer registers
  // On a read of index 14 the released logic gives data 0 and opcode Err, and on a read of ID the
  // released value, so one gate after it sets or clears the changed bits. The answer's read decode
  // is close to the clock, so that gate is a single non-inverting stage. The spares hold no OR2 or
  // AND2, so an AO22x1 with one input pair joined stands in for an AO21 (the OR) or an AND2.
  assign show_counts = read_errors & start_n;
  assign counts = {copy_write_errors, copy_read_errors};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_count_bit
    AO22x1_ASAP7_75t_R u_or (
      .A1(cfg_drs_data_next[bit_index]),
      .A2(cfg_drs_data_next[bit_index]),
      .B1(counts[bit_index]),
      .B2(show_counts),
      .Y(cfg_drs_data_patched[bit_index])
    );
  end

  AO22x1_ASAP7_75t_R u_id_clear (
    .A1(cfg_drs_data_next[32]),
    .A2(not_read_id),
    .B1(cfg_drs_data_next[32]),
    .B2(not_read_id),
    .Y(cfg_drs_data_patched[32])
  );

  AO22x1_ASAP7_75t_R u_id_set (
    .A1(cfg_drs_data_next[33]),
    .A2(cfg_drs_data_next[33]),
    .B1(read_id),
    .B2(read_id),
    .Y(cfg_drs_data_patched[33])
  );

  assign not_read_id = ~read_id;
  assign not_read_errors = ~read_errors;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_opcode_bit
    AO22x1_ASAP7_75t_R u_and (
      .A1(cfg_drs_opcode_next[bit_index]),
      .A2(not_read_errors),
      .B1(cfg_drs_opcode_next[bit_index]),
      .B2(not_read_errors),
      .Y(cfg_drs_opcode_patched[bit_index])
    );
  end

endmodule
