"""Write the eqcheck job for one level: top, clock, threads, then the libraries."""
import sys

top, clock, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
if not libraries:
    sys.exit("eq_job: no libraries given")
quoted = ", ".join(f"'{library}'" for library in libraries)
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: [{quoted}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: ['{clock}']",
    "constants: {scan_en: 0}",
    "hints: ['in/stages']",
    f"threads: {threads}",
    "budget_wall_s: 1800",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
print("\n".join(lines))
