# =============================================================================
# make_mutants.py    Mutated copies of a module for its miter
# =============================================================================

import re
import sys
from pathlib import Path

CLOSE_CONDITION = (
    "          if (run_begin[lane] && current_valid[lane] && current_slot[lane] == 1'(slot)"
    " && current_run[lane] == RUN_BITS'(run)) begin\n"
)

# Copies of each module, by module name, with the one line that each
# changes. A mutant is a surviving mutant of the sign-off. A fault copy
# changes the outputs, so its run must fail.
COPIES = {
    "dlf_axil_regs": {
        "dlf_axil_regs_mutant": (
            "      irq_clear_level <= '0;\n",
            "      irq_clear_level <= 5'b00100;\n",
        ),
        "dlf_axil_regs_fault": (
            "      irq_clear_level <= s_axil_wdata[EVENTS-1:0] & {EVENTS{write_irq_status}};\n",
            "      irq_clear_level <= (s_axil_wdata[EVENTS-1:0] ^ 5'b00100) & {EVENTS{write_irq_status}};\n",
        ),
    },
    # Mutant 109 holds lane 1's close of run 15 in slot 1 at zero.
    "dlf_merge_ctrl": {
        "dlf_merge_ctrl_mutant": (
            CLOSE_CONDITION,
            CLOSE_CONDITION.replace(") begin\n", " && !(slot == 1 && run == 15 && lane == 1)) begin\n"),
        ),
    },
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

    found = re.search(r"^module (\w+) ", text, re.MULTILINE)
    if not found or found.group(1) not in COPIES:
        raise SystemExit(f"{source}: no copies listed for its module")
    name = found.group(1)
    module_line = found.group(0)

    copies = {}
    for module, (old, new) in COPIES[name].items():
        copy = substitute(source, text, module_line, f"module {module} ")
        copies[module] = substitute(source, copy, old, new)

    output_dir.mkdir(parents=True, exist_ok=True)
    for module, copy in copies.items():
        path = output_dir / f"{module}.sv"
        path.write_text(copy)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
