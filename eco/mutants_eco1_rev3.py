# ECO 1's hand-written mutations, read by eco/mutants.py --list, on the copy that takes every patch set
# ECO 2 rewrote the lines of two of them (the COPY_ERRORS read and the ID value), which take their
# revision 3 text here. The rest are eco/mutants.py's own list.
released = {}
exec(open("eco/mutants.py").read().split("\ndef ")[0], released)
RUNS = released["RUNS"]

REVISION_3 = {
    "start-read-not-zero": (
        "read_value = start ? 64'd0 : {8'd0, undefined_lines, 16'd0, copy_write_errors, copy_read_errors};",
        "read_value = {8'd0, undefined_lines, 16'd0, copy_write_errors, copy_read_errors};"),
    "id-unchanged": (
        "ID_VALUE = 64'h0000_0003_4952_4500;",
        "ID_VALUE = 64'h0000_0001_4952_4500;"),
}

MUTATIONS = []
for name, file_name, text, replacement, effect in released["MUTATIONS"]:
    if name in REVISION_3:
        text, replacement = REVISION_3[name]
    MUTATIONS.append((name, file_name, text, replacement, effect))
