#!/usr/bin/env python3
"""Write an eqcheck job file for one level, from the reference's findings."""

import argparse
import sys

# Findings after which an x of the reference may take any value
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=VALUE",
                        help="a reset held at the start, for registers that no reset sets")
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--control-rule", choices=["on", "off"], default="on")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    if len(args.clock) > 1 and args.control_rule == "on":
        parser.error("the control rule refuses several clocks; give --control-rule off")

    with open(args.findings) as findings:
        kinds = sorted({line.split()[0] for line in findings if line.strip()} & X_KINDS)
    golden_x = "dont_care" if kinds else "free"
    if kinds:
        print(f"eqcheck_job: the reference has {', '.join(kinds)}, so golden_x is dont_care",
              file=sys.stderr)

    lines = [
        f"# generated-by: tools/eqcheck_job.py --top {args.top}",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.constant:
        pairs = [item.split("=", 1) for item in args.constant]
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")
    if args.reset:
        pairs = [item.split("=", 1) for item in args.reset]
        lines.append("reset: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.control_rule == "off":
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
