# Functions of the released copy buffer that ECO 2 taps, over the registers' values (q) of eco2-K2

def tag(bit):
    return q(f"u_response.u_ndr_input.out_data[{bit}]")


def select(name, width=7, base=0):
    # name[tag[6:0]] of a register array, as the copy buffer's muxes read it
    result = 0
    for entry in range(128):
        hit = mask
        for bit in range(width):
            hit &= tag(base + bit) if (entry >> bit) & 1 else ~tag(base + bit)
        result |= hit & q(name.format(entry=entry))
    return result & mask


def equal(a, b):
    result = mask
    for x, y in zip(a, b):
        result &= ~(x ^ y)
    return result & mask


redo_selected = "select('u_copy_buffer.entry_redo[{entry}]')"
state_writing = "(select('u_copy_buffer.entry_state[{entry}][0]') & select('u_copy_buffer.entry_state[{entry}][1]'))"
mig_match = ("equal([tag(7 + b) for b in range(7)], [q(f'u_config.mig_id[{b}]') for b in range(7)])")
merge_hit = ("(q('u_steer.e_valid') & q('u_steer.e_merge') & "
             "equal([q(f'u_steer.e_addr[{6 + b}]') for b in range(7)], [tag(b) for b in range(7)]))")
stage_hit = ("(q('u_steer.s_valid') & q('u_steer.s_is_write') & "
             "equal([q(f'u_steer.s_addr[{6 + b}]') for b in range(7)], [tag(b) for b in range(7)]))")
copy_write = "(q('u_response.u_ndr_input.out_valid') & tag(15) & tag(14))"

TARGETS = [
    ("redo_selected", redo_selected),
    ("done_current", f"{mig_match} & {state_writing}"),
    ("done_redo", f"{redo_selected} | {merge_hit} | {stage_hit}"),
    ("rewrite_valid", f"{copy_write} & {mig_match} & {state_writing} & ~q('u_sequencer.rewrite_pending') & "
                      f"({redo_selected} | {merge_hit} | {stage_hit})"),
]

# Registers set equal to others in most samples, so that the tag compares hit
BIAS = [(f"u_config.mig_id[{b}]", f"u_response.u_ndr_input.out_data[{7 + b}]", (0, 3)) for b in range(7)]
BIAS += [(f"u_steer.e_addr[{6 + b}]", f"u_response.u_ndr_input.out_data[{b}]", (0, 2)) for b in range(7)]
BIAS += [(f"u_steer.s_addr[{6 + b}]", f"u_response.u_ndr_input.out_data[{b}]", (0, 2)) for b in range(7)]
BIAS += [("u_response.u_ndr_input.out_valid", True, (0, 2)),
         ("u_response.u_ndr_input.out_data[15]", True, (0, 2)),
         ("u_response.u_ndr_input.out_data[14]", True, (0, 2)),
         ("u_sequencer.rewrite_pending", False, (0, 1))]

# The completion that marks its line done: its room in the done map's write queue is not modelled here.
TARGETS += [
    ("mark_valid", f"{copy_write} & {mig_match} & {state_writing} & ~({redo_selected} | {merge_hit} | {stage_hit})",
     0.8),
]

# The core reset as the registers see it, and the counts' clear (reset or the start pulse)
core_reset = "(port('scan_mode') & ~port('core_rst_n') | ~port('scan_mode') & ~q('u_core_reset.u_sync.data_out'))"
TARGETS += [
    ("core_reset", core_reset),
    ("counts_clear", f"({core_reset} | q('u_config.start'))"),
]
