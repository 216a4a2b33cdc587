# Hand-written mutations of ECO 2's logic, read by eco/mutants.py --list: each must fail one of the runs
RUNS = ["+test=copy_rewrite", "+test=copy_rewrite_budget"]

# name, file, text of the RTL with both patches, its replacement, what the mutation breaks
MUTATIONS = [
    ("error-completes", "ire_copy_buffer.sv",
     "                   | (copy_write_response_error & rewrite_budget_left);",
     "                   ;",
     "an error answer completes its line as in revision 2"),
    ("budget-ignored", "ire_copy_buffer.sv",
     "| (copy_write_response_error & rewrite_budget_left);",
     "| copy_write_response_error;",
     "error answers are written again past the budget"),
    ("budget-never-left", "ire_config.sv",
     "assign rewrite_budget_left = ~rewrites[5];",
     "assign rewrite_budget_left = 1'b0;",
     "no error answer is written again"),
    ("budget-of-16", "ire_config.sv",
     "rewrites <= rewrites + 6'd1;",
     "rewrites <= rewrites + 6'd2;",
     "the budget runs out after 16 error answers"),
    ("budget-counts-redo", "ire_copy_buffer.sv",
     "assign error_rewrite = rewrite_valid & copy_write_response_error;",
     "assign error_rewrite = rewrite_valid;",
     "every redo counts against the budget, errors or not"),
    ("budget-not-counted", "ire_config.sv",
     "rewrite_counted <= error_rewrite;",
     "rewrite_counted <= 1'b0;",
     "the budget never runs out"),
    ("start-keeps-budget", "ire_config.sv",
     "if (reset | start) begin\n      rewrites <= 6'd0;",
     "if (reset) begin\n      rewrites <= 6'd0;",
     "START clears neither the budget nor the undefined lines"),
    ("undefined-not-counted", "ire_config.sv",
     "undefined_counted <= error_complete;",
     "undefined_counted <= 1'b0;",
     "lines left undefined are not counted"),
    ("undefined-counts-rewrites", "ire_copy_buffer.sv",
     "assign error_complete = mark_valid & copy_write_response_error;",
     "assign error_complete = (mark_valid | rewrite_valid) & copy_write_response_error;",
     "error answers written again are counted as undefined lines"),
    ("undefined-counts-completions", "ire_copy_buffer.sv",
     "assign error_complete = mark_valid & copy_write_response_error;",
     "assign error_complete = mark_valid;",
     "every completion is counted as an undefined line"),
    ("undefined-field-moved", "ire_config.sv",
     "{8'd0, undefined_lines, 16'd0, copy_write_errors, copy_read_errors}",
     "{16'd0, undefined_lines, 8'd0, copy_write_errors, copy_read_errors}",
     "the undefined lines read in COPY_ERRORS[39:32]"),
    ("error-only-err", "ire_response.sv",
     "assign copy_write_response_error = ndr_opcode != CMP;",
     "assign copy_write_response_error = ndr_opcode == 3'h7;",
     "only the Err opcode is taken as an error answer to be written again"),
    ("id-revision-2", "ire_config.sv",
     "ID_VALUE = 64'h0000_0003_4952_4500;",
     "ID_VALUE = 64'h0000_0002_4952_4500;",
     "ID keeps revision 2"),
]
