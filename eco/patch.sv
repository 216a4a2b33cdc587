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

  // Configuration answer registers: scan enable as their SE pins get it, and their scan inputs as
  // routed (the chain's links)
  input  logic        answer_scan_en,
  input  logic [33:0] cfg_drs_data_chain,
  input  logic [2:0]  cfg_drs_opcode_chain,

  output logic        drs_poison_in,
  // New scan inputs and scan enables of the answer registers
  output logic [33:0] cfg_drs_data_si,
  output logic [2:0]  cfg_drs_opcode_si,
  output logic [3:0]  counts_se,
  output logic        id_se,
  output logic        errors_se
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
  logic        clear_counts;
  logic        flags_enable;
  logic        read_count_enable;
  logic        write_count_enable;
  logic        flags_clk;
  logic        read_count_clk;
  logic        write_count_clk;
  logic        show_counts;
  logic [31:0] counts;
  logic        counts_se_n;

  assign reset = scan_mode ? ~core_rst_n : reset_sync_n;

  // Error answers
  assign input_read_error = rp_drs_tag[15] & ~rp_drs_tag[14] & (|rp_drs_opcode);
  assign input_write_error = rp_ndr_tag[15] & rp_ndr_tag[14] & (|rp_ndr_opcode);
  assign drs_poison_in = rp_drs_poison | input_read_error;

  // The flags' next state, reset included, in cells: a tree of NAND2 and NOR2 on the tag compare, so
  // that a root-port input passes five gates to the flag (gate synthesis chained them, eight deep). The
  // tree takes rp_*_valid, the input's ready and reset with the tag compare, and the opcode and tag bits
  // 15 and 14 on its other branch. Index 0 is the read flag (rp_drs, tag[15:14] = 2'b10), index 1 the
  // write flag (rp_ndr, tag[15:14] = 2'b11).
  logic [1:0][6:0] flag_tag;
  logic [1:0][2:0] flag_opcode;
  logic [1:0]      flag_tag15;
  logic [1:0]      flag_tag14;
  logic [1:0]      flag_valid;
  logic [1:0]      flag_ready_n;
  logic [1:0][6:0] flag_match;
  logic [1:0][3:0] flag_pairs_n;
  logic [1:0][1:0] flag_quads;
  logic [1:0]      flag_compare_n;
  logic [1:0]      flag_opcode_low_n;
  logic [1:0]      flag_opcode_high_n;
  logic [1:0]      flag_opcode_any;
  logic [1:0]      flag_tag15_n;
  logic [1:0]      flag_tag14_side;
  logic [1:0]      flag_open;
  logic [1:0]      flag_tag_side_n;
  logic [1:0]      flag_kind;
  logic [1:0]      flag_kind_n;
  logic [1:0]      flag_next;

  assign flag_tag = {rp_ndr_tag[13:7], rp_drs_tag[13:7]};
  assign flag_opcode = {rp_ndr_opcode, rp_drs_opcode};
  assign flag_tag15 = {rp_ndr_tag[15], rp_drs_tag[15]};
  assign flag_valid = {rp_ndr_valid, rp_drs_valid};
  assign flag_ready_n = {ndr_in_ready_n, drs_in_ready_n};

  INVx1_ASAP7_75t_R u_read_tag14_n (
    .A(rp_drs_tag[14]),
    .Y(flag_tag14_side[0])
  );
  assign flag_tag14_side[1] = rp_ndr_tag[14];

  for (genvar flag = 0; flag < 2; flag++) begin : g_flag
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_match
      XOR2x1_ASAP7_75t_R u_match (
        .A(flag_tag[flag][bit_index]),
        .B(mig_id_n[bit_index]),
        .Y(flag_match[flag][bit_index])
      );
    end
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      NAND2x1_ASAP7_75t_R u_pair (
        .A(flag_match[flag][2 * pair]),
        .B(flag_match[flag][2 * pair + 1]),
        .Y(flag_pairs_n[flag][pair])
      );
    end
    NAND2x1_ASAP7_75t_R u_last_pair (
      .A(flag_match[flag][6]),
      .B(flag_valid[flag]),
      .Y(flag_pairs_n[flag][3])
    );
    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      NOR2x1_ASAP7_75t_R u_quad (
        .A(flag_pairs_n[flag][2 * quad]),
        .B(flag_pairs_n[flag][2 * quad + 1]),
        .Y(flag_quads[flag][quad])
      );
    end
    NAND2x1_ASAP7_75t_R u_compare (
      .A(flag_quads[flag][0]),
      .B(flag_quads[flag][1]),
      .Y(flag_compare_n[flag])
    );
    // Any opcode bit set
    NOR2x1_ASAP7_75t_R u_opcode_low (
      .A(flag_opcode[flag][0]),
      .B(flag_opcode[flag][1]),
      .Y(flag_opcode_low_n[flag])
    );
    INVx1_ASAP7_75t_R u_opcode_high (
      .A(flag_opcode[flag][2]),
      .Y(flag_opcode_high_n[flag])
    );
    NAND2x1_ASAP7_75t_R u_opcode_any (
      .A(flag_opcode_low_n[flag]),
      .B(flag_opcode_high_n[flag]),
      .Y(flag_opcode_any[flag])
    );
    // Tag bits 15 and 14, the input's ready and no reset
    NOR2x1_ASAP7_75t_R u_open (
      .A(flag_ready_n[flag]),
      .B(reset),
      .Y(flag_open[flag])
    );
    INVx1_ASAP7_75t_R u_tag15_n (
      .A(flag_tag15[flag]),
      .Y(flag_tag15_n[flag])
    );
    NAND2x1_ASAP7_75t_R u_tag_side (
      .A(flag_tag14_side[flag]),
      .B(flag_open[flag]),
      .Y(flag_tag_side_n[flag])
    );
    NOR2x1_ASAP7_75t_R u_kind (
      .A(flag_tag15_n[flag]),
      .B(flag_tag_side_n[flag]),
      .Y(flag_kind[flag])
    );
    NAND2x1_ASAP7_75t_R u_kind_n (
      .A(flag_opcode_any[flag]),
      .B(flag_kind[flag]),
      .Y(flag_kind_n[flag])
    );
    NOR2x1_ASAP7_75t_R u_next (
      .A(flag_compare_n[flag]),
      .B(flag_kind_n[flag]),
      .Y(flag_next[flag])
    );
  end

  // Clock gates
  assign clear_counts = reset | ~start_n;
  // The flags' gate opens on every error answer to a copy, whichever migration it names and whether the
  // input takes it: the flags then load their next state, which differs from the present one only on
  // such an answer or while a flag is set. The tag compare and the ready stay off the gate's enable,
  // whose setup at the gate is long.
  // In cells, so that a root-port input passes three gates to the gate's enable. The enable may open
  // more often than the flags change, since an open gate loads the true next state: it opens on every
  // valid answer with tag bit 15 set on either input, whatever its opcode and tag bit 14, as well as on
  // reset and while a flag is set.
  logic [1:0] flag_answer_n;
  logic       flag_answers;
  logic       flags_held;
  for (genvar flag = 0; flag < 2; flag++) begin : g_flag_enable
    NAND2x1_ASAP7_75t_R u_valid_tag15 (
      .A(flag_valid[flag]),
      .B(flag_tag15[flag]),
      .Y(flag_answer_n[flag])
    );
  end
  NAND2x1_ASAP7_75t_R u_flag_answers (
    .A(flag_answer_n[0]),
    .B(flag_answer_n[1]),
    .Y(flag_answers)
  );
  assign flags_held = reset | copy_read_error | copy_write_error;
  // An AO22x1 with each input pair joined is an OR2.
  AO22x1_ASAP7_75t_R u_flags_enable (
    .A1(flag_answers),
    .A2(flag_answers),
    .B1(flags_held),
    .B2(flags_held),
    .Y(flags_enable)
  );

  // Each count's enable loads eight clock gates across the die, so an INVx3 drives it.
  logic read_count_step;
  logic write_count_step;
  logic read_count_enable_n;
  logic write_count_enable_n;
  assign read_count_step = copy_read_error & ~&copy_read_errors;
  assign write_count_step = copy_write_error & ~&copy_write_errors;
  NOR2x1_ASAP7_75t_R u_read_count_enable_n (
    .A(clear_counts),
    .B(read_count_step),
    .Y(read_count_enable_n)
  );
  INVx3_ASAP7_75t_R u_read_count_enable (
    .A(read_count_enable_n),
    .Y(read_count_enable)
  );
  NOR2x1_ASAP7_75t_R u_write_count_enable_n (
    .A(clear_counts),
    .B(write_count_step),
    .Y(write_count_enable_n)
  );
  INVx3_ASAP7_75t_R u_write_count_enable (
    .A(write_count_enable_n),
    .Y(write_count_enable)
  );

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
    // flag_next is 0 while reset is high.
    copy_read_error <= flag_next[0];
    copy_write_error <= flag_next[1];
  end

  // Counts
  // A count's gate stays shut once the count has saturated, so its next state is only the increment,
  // and the saturation test leaves the sixteen bits' data paths for the gate's enable.
  always_ff @(posedge read_count_clk) begin
    if (clear_counts) begin
      copy_read_errors <= 16'd0;
    end else begin
      copy_read_errors <= copy_read_errors + 16'd1;
    end
  end

  always_ff @(posedge write_count_clk) begin
    if (clear_counts) begin
      copy_write_errors <= 16'd0;
    end else begin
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
  // The released next state stays on each answer register's D pin, so the released read decode keeps
  // its timing. The changed bits come in through the register's own scan mux: in functional mode its SE
  // pin carries the condition of the change and its SI pin the new value, and in shift mode (scan_en
  // high) SE is high and SI carries the chain's link as before. On a read of index 14 the released
  // logic gives data 0 and opcode Err, so data takes the counts and the opcode 0; on a read of ID bit 32
  // is cleared and bit 33 set. Each scan input is one AO22x1 whose A2 pin takes the chain's link.
  assign show_counts = read_errors & start_n;
  assign counts = {copy_write_errors, copy_read_errors};
  // The count bits' scan enable and the inverted scan_en load 32 or more pins across the spares, so
  // each comes from four INVx3, one for every eight bits (one INVx3 for all left 29 pins over the slew
  // limit in trial eco2-K).
  logic [3:0] answer_scan_en_n;
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    INVx3_ASAP7_75t_R u_scan_en_n (
      .A(answer_scan_en),
      .Y(answer_scan_en_n[quarter])
    );
    INVx3_ASAP7_75t_R u_counts_se (
      .A(counts_se_n),
      .Y(counts_se[quarter])
    );
  end
  NOR2x1_ASAP7_75t_R u_counts_se_n (
    .A(answer_scan_en),
    .B(show_counts),
    .Y(counts_se_n)
  );
  assign id_se = answer_scan_en | read_id;
  assign errors_se = answer_scan_en | read_errors;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_count_bit
    AO22x1_ASAP7_75t_R u_scan_mux (
      .A1(answer_scan_en),
      .A2(cfg_drs_data_chain[bit_index]),
      .B1(answer_scan_en_n[bit_index / 8]),
      .B2(counts[bit_index]),
      .Y(cfg_drs_data_si[bit_index])
    );
  end

  // Bit 32 takes 0 on a read of ID: the chain's link in shift, else 0.
  AO22x1_ASAP7_75t_R u_id_clear (
    .A1(answer_scan_en),
    .A2(cfg_drs_data_chain[32]),
    .B1(answer_scan_en),
    .B2(answer_scan_en_n[3]),
    .Y(cfg_drs_data_si[32])
  );

  // Bit 33 takes 1 on a read of ID: the chain's link in shift, else 1.
  AO22x1_ASAP7_75t_R u_id_set (
    .A1(answer_scan_en),
    .A2(cfg_drs_data_chain[33]),
    .B1(answer_scan_en_n[3]),
    .B2(answer_scan_en_n[3]),
    .Y(cfg_drs_data_si[33])
  );

  // The opcode takes 0 on a read of index 14.
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_opcode_bit
    AO22x1_ASAP7_75t_R u_clear (
      .A1(answer_scan_en),
      .A2(cfg_drs_opcode_chain[bit_index]),
      .B1(answer_scan_en),
      .B2(answer_scan_en_n[3]),
      .Y(cfg_drs_opcode_si[bit_index])
    );
  end

endmodule
