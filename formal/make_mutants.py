# =============================================================================
# make_mutants.py    Mutated copies of the register file for the miter
# =============================================================================

import sys
from pathlib import Path

MODULE_LINE = "module dlf_axil_regs (\n"

# Module name of each copy, with the one line that it changes. The mutant is
# the sign-off's surviving mutant 9. The fault copy changes the outputs, so
# its run must fail.
COPIES = {
    "dlf_axil_regs_mutant": (
        "      irq_clear_level <= '0;\n",
        "      irq_clear_level <= 5'b00100;\n",
    ),
    "dlf_axil_regs_fault": (
        "      irq_clear_level <= s_axil_wdata[EVENTS-1:0] & {EVENTS{write_irq_status}};\n",
        "      irq_clear_level <= (s_axil_wdata[EVENTS-1:0] ^ 5'b00100) & {EVENTS{write_irq_status}};\n",
    ),
}


def substitute(source, text, old, new):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{source}: expected once, found {count} times: {old.strip()}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: make_mutants.py SOURCE OUTPUT_DIR")
    source = Path(sys.argv[1])
    output_dir = Path(sys.argv[2])
    text = source.read_text()

    copies = {}
    for module, (old, new) in COPIES.items():
        copy = substitute(source, text, MODULE_LINE, f"module {module} (\n")
        copies[module] = substitute(source, copy, old, new)

    output_dir.mkdir(parents=True, exist_ok=True)
    for module, copy in copies.items():
        path = output_dir / f"{module}.sv"
        path.write_text(copy)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
