"""Edits a copy of the RTL for the equivalence bench's self-test."""

import pathlib
import sys


def replace(folder, path, old, new):
    """Replaces old, which must occur exactly once, or stops with the file and the text."""
    file = folder / path
    text = file.read_text()
    found = text.count(old)
    if found != 1:
        sys.exit(f"mutate: FAIL: {path} holds {found} copies of {old.strip()!r}, expected 1")
    file.write_text(text.replace(old, new))


def replace_in_block(folder, path, start, old, new):
    """Replaces old within the instance that begins with start."""
    file = folder / path
    text = file.read_text()
    if text.count(start) != 1:
        sys.exit(f"mutate: FAIL: {path} holds {text.count(start)} copies of {start.strip()!r}, expected 1")
    begin = text.index(start)
    end = text.index(");", begin)
    block = text[begin:end]
    if block.count(old) != 1:
        sys.exit(f"mutate: FAIL: the instance {start.strip()!r} in {path} holds {block.count(old)} copies of {old!r}")
    file.write_text(text[:begin] + block.replace(old, new) + text[end:])


def unchanged(folder):
    pass


# One more register between the framer and everything behind it, the flush included, so the bin stream,
# the lock-in, the fitter and the coefficient store all run one cycle later against the register block.
# The bench must pass this copy with one added cycle only.
def framer_register(folder):
    top = "rtl/citron_bic.v"
    ports = (("x_data", "[27:0] "), ("x_valid", ""), ("x_first", ""), ("x_phase", "[6:0]  "), ("flush", ""))
    early = "".join(f"    wire {width}{name}_early;\n" for name, width in ports)
    replace(folder, top, "    bic_framer u_framer (\n", early + "\n    bic_framer u_framer (\n")
    for name, _ in ports:
        replace_in_block(folder, top, "    bic_framer u_framer (", f".{name}({name})", f".{name}({name}_early)")
    held = "".join(f"    reg  {width}{name}_held;\n" for name, width in ports)
    copies = "".join(f"        {name}_held <= {name}_early;\n" for name, _ in ports)
    drives = "".join(f"    assign {name} = {name}_held;\n" for name, _ in ports)
    replace(folder, top, "    // FFT\n", held + "\n    always @(posedge core_clk) begin\n" + copies + "    end\n\n" + drives
            + "\n    // FFT\n")


# The coefficient store sees the block boundary one cycle after the bins, so the first bin of the
# block after a swap still reads the old bank
def swap_late(folder):
    top = "rtl/citron_bic.v"
    replace(folder, top, "    bic_coef_store u_coef (\n", """    reg boundary_late;

    always @(posedge core_clk) boundary_late <= bin_first;

    bic_coef_store u_coef (
""")
    replace_in_block(folder, top, "    bic_coef_store u_coef (", ".block_boundary(bin_first)", ".block_boundary(boundary_late)")


# The lock-in's match tags one stage shorter than the derotator, so each add takes the wrong cycle
def tags_short(folder):
    replace(folder, "rtl/bic_lockin.v", "localparam DEROTATOR_LATENCY = 6;", "localparam DEROTATOR_LATENCY = 5;")


mutants = {function.__name__: function for function in (unchanged, framer_register, swap_late, tags_short)}

if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in mutants:
        sys.exit(f"usage: mutate.py {{{','.join(mutants)}}} FOLDER")
    mutants[sys.argv[1]](pathlib.Path(sys.argv[2]))
