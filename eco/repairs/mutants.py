# Hand-written mutations of the repairs, read by eco/mutants.py --list: each must fail one of the runs
RUNS = ["+test=window_top", "+test=redo_stream", "+test=copy_rewrite_budget"]

# name, file, text of the repaired RTL, its replacement, what the mutation breaks
MUTATIONS = [
    ("window-end-40-bits", "ire_done_map.sv",
     "output logic [40:0] window_limit_row",
     "output logic [39:0] window_limit_row",
     "the far end of the window is kept in 40 bits and wraps to row 0 at the top of the line space"),
    ("window-wire-40-bits", "dhole_ire.sv",
     "logic [40:0]  window_limit_row;",
     "logic [39:0]  window_limit_row;",
     "the far end of the window loses its carry bit between the done bitmap and steering"),
    ("window-input-40-bits", "ire_steer.sv",
     "input  logic [40:0]  window_limit_row,",
     "input  logic [39:0]  window_limit_row,",
     "steering takes only the low 40 bits of the far end of the window"),
    ("window-compare-40-bits", "ire_steer.sv",
     "assign in_window = {1'b0, s_line[45:6]} < window_limit_row;",
     "assign in_window = s_line[45:6] < window_limit_row[39:0];",
     "the window compare drops the carry bit of the far end"),
    ("run-start-no-carry", "ire_done_map.sv",
     "window_limit_row <= {1'b0, run_row} + 41'd256;",
     "window_limit_row <= {1'b0, run_row + 40'd256};",
     "a window that starts in the last 256 rows ends at row 0"),
    ("window-step-no-carry", "ire_done_map.sv",
     "window_limit_row <= window_limit_row + 41'd1;",
     "window_limit_row <= {1'b0, window_limit_row[39:0] + 40'd1};",
     "the far end wraps to row 1 when it steps past the top of the line space"),
    ("redo-on-entry-bits", "ire_copy_buffer.sv",
     "(stage_merge_valid & (stage_merge_line == {entry_high[done_entry], done_entry}))",
     "(stage_merge_valid & (stage_merge_line[6:0] == done_entry))",
     "a write in S to another line of the entry in the window makes a redo, as before the repair"),
    ("redo-ignores-window", "dhole_ire.sv",
     ".stage_merge_valid(stage_valid & stage_is_write & stage_ahead_in_window),",
     ".stage_merge_valid(stage_valid & stage_is_write),",
     "a write in S to a line 16,384 lines away, outside the window, makes a redo"),
    ("redo-window-alone", "ire_copy_buffer.sv",
     "| (stage_merge_valid & (stage_merge_line == {entry_high[done_entry], done_entry}))",
     "| stage_merge_valid",
     "any write in S to a line in the window makes a redo, whatever its line"),
    ("redo-term-dropped", "ire_copy_buffer.sv",
     "                   | (stage_merge_valid & (stage_merge_line == {entry_high[done_entry], done_entry}))\n",
     "",
     "a write to the line held in S in the cycle of its completion merges after the line is done"),
    ("ahead-tied-1", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = 1'b1;",
     "writes outside the window with the line's bits 13:0 make a redo"),
    ("ahead-tied-0", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = 1'b0;",
     "no write in S makes a redo, so a write to the line held in the cycle of its completion is lost"),
    ("ahead-no-lower-bound", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = in_window;",
     "a write to a line 16,384 lines below, under wm or under MIG_BASE, makes a redo"),
    ("ahead-no-window", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = ~below_watermark;",
     "a write to a line 16,384 lines above, beyond the window, makes a redo"),
    ("ahead-range-not-wm", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = in_window & s_in_range;",
     "a write to a done line of the range 16,384 lines below makes a redo"),
    ("ahead-above-wm", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = in_window & (s_line > watermark);",
     "a write to the line at wm, held in S in the cycle of its completion, makes no redo"),
    ("ahead-from-ip", "ire_steer.sv",
     "assign stage_ahead_in_window = in_window & ~below_watermark;",
     "assign stage_ahead_in_window = in_window & ~below_issue;",
     "the bound is taken at ip, so no issued line gets a redo from S"),
]
