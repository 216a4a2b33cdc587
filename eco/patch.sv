// ECO 1 logic as it goes into route-E1: every input is a net that the routed database already has.
//
// The inputs named *_n come from registers' inverted outputs, because the block's scan flops have
// only QN. The configuration answer's registers keep their present next state except on a read of
// COPY_ERRORS (index 14) or ID (index 0), so the read decode of the released layout stays as it is.
// Equivalence with the patched RTL is proved on the whole block after layout.

module eco1_patch (
  input  logic        clk,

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

  assign reset = scan_mode ? ~core_rst_n : reset_sync_n;

  // Error answers
  assign input_read_error = rp_drs_tag[15] & ~rp_drs_tag[14] & (|rp_drs_opcode);
  assign input_write_error = rp_ndr_tag[15] & rp_ndr_tag[14] & (|rp_ndr_opcode);
  assign drs_poison_in = rp_drs_poison | input_read_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_read_error <= 1'b0;
      copy_write_error <= 1'b0;
    end else begin
      copy_read_error <= rp_drs_valid & ~drs_in_ready_n & input_read_error & (rp_drs_tag[13:7] == ~mig_id_n);
      copy_write_error <= rp_ndr_valid & ~ndr_in_ready_n & input_write_error & (rp_ndr_tag[13:7] == ~mig_id_n);
    end
  end

  // Counts
  always_ff @(posedge clk) begin
    if (reset | ~start_n) begin
      copy_read_errors <= 16'd0;
      copy_write_errors <= 16'd0;
    end else begin
      if (copy_read_error & ~&copy_read_errors) begin
        copy_read_errors <= copy_read_errors + 16'd1;
      end
      if (copy_write_error & ~&copy_write_errors) begin
        copy_write_errors <= copy_write_errors + 16'd1;
      end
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
  // is close to the clock, and one two-input gate is all that its path can take.
  assign cfg_drs_data_patched[15:0] = cfg_drs_data_next[15:0] | (copy_read_errors & {16{read_errors & start_n}});
  assign cfg_drs_data_patched[31:16] = cfg_drs_data_next[31:16] | (copy_write_errors & {16{read_errors & start_n}});
  assign cfg_drs_data_patched[32] = cfg_drs_data_next[32] & ~read_id;
  assign cfg_drs_data_patched[33] = cfg_drs_data_next[33] | read_id;
  assign cfg_drs_opcode_patched = cfg_drs_opcode_next & {3{~read_errors}};

endmodule
