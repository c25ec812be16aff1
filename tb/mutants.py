#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutants.py : mutated RTL copies for survivor checks
# ------------------------------------------------------------------
"""Copy rtl/ to OUT/rtl and apply one mutant of the sign-off draw.

The copy goes outside the RTL folder (normally under build/), and the
original files are never written. With --bench, model/, sim/, tb/ and
tools/run_bench.sh are copied beside it, so that the bench runs on the
mutant as it runs on the design.
"""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# idm_sync with its first stage held at 1, for one instance only
SYNC_STUCK = """
module idm_sync_stage1_high #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  assign stage1 = '1;

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
"""

# name: (sign-off place, [(file, old text, new text), ...])
MUTANTS = {
    "top14": (
        "rtl/idm_stage.sv:176: '~out_first' stuck at 1, in the logic of u_stage.beat_valid",
        [("idm_stage.sv",
          "beat_valid[2*m+1] = pair_on[m] & (out_frame | ~out_first | out_tail);",
          "beat_valid[2*m+1] = pair_on[m] & (out_frame | 1'b1 | out_tail);")]),
    "top8": (
        "rtl/idm_llr_merge.sv:91: u_llr_merge.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_llr_merge.entry_tag",
        [("idm_llr_merge.sv",
          """    if (!rst_n) begin
      entry_sof <= 2'b00;
      entry_tag[0] <= 2'd0;
      entry_tag[1] <= 2'd0;
      entry_pass[0] <= 2'd0;
      entry_pass[1] <= 2'd0;
    end else if (load) begin
      entry_sof[write_entry] <= lane_sof[0];
      entry_tag[write_entry] <= lane_tag[1:0];
      entry_pass[write_entry] <= lane_pass[1:0];
    end""",
          """    if (!rst_n) begin
      entry_sof <= 2'b00;
      entry_tag[0] <= 2'd0;
      entry_tag[1] <= 2'd0;
      entry_pass[0] <= 2'd0;
      entry_pass[1] <= 2'd0;
    end else if (load) begin
      entry_sof[write_entry] <= lane_sof[0];
      entry_pass[write_entry] <= lane_pass[1:0];
    end
    if (load) begin
      entry_tag[write_entry] <= lane_tag[1:0];
    end""")]),
    "top22": (
        "rtl/idm_sync.sv:15: u_reset_ctrl.u_apb_active_sync.stage1 stuck at 1",
        [("idm_reset_ctrl.sv",
          "  idm_sync u_apb_active_sync (",
          "  idm_sync_stage1_high u_apb_active_sync ("),
         ("idm_sync.sv", "endmodule\n", "endmodule\n" + SYNC_STUCK)]),
    "top103": (
        "rtl/idm_trellis_bwd.sv:91: 'step >= 5'd2' stuck at 1, in the logic of u_trellis_bwd.read",
        [("idm_trellis_bwd.sv",
          "assign read = active & (step >= 5'd2) & (step != 5'd17);",
          "assign read = active & 1'b1 & (step != 5'd17);")]),
    "top106": (
        "rtl/idm_trellis_fwd.sv:122: u_trellis_bwd.read stuck at 0 in '~read', in the logic of u_trellis_fwd.write",
        [("idm_trellis_fwd.sv",
          "assign write = write_pending & ~read;",
          "assign write = write_pending & ~1'b0;")]),
    "slice6": (
        "rtl/idm_corr.sv:152: reset_n stuck at 1 in 'block_valid <= 1'b0;', in the logic of u_corr.block_valid",
        [("idm_corr.sv",
          """    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= valid2 & block_end;
    end""",
          """    if (!1'b1) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= valid2 & block_end;
    end""")]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["list"])
    parser.add_argument("out", nargs="?", type=Path)
    parser.add_argument("--bench", action="store_true", help="copy the bench beside the RTL")
    args = parser.parse_args()

    if args.mutant == "list":
        for name, (place, _) in sorted(MUTANTS.items()):
            print(f"{name:8s} {place}")
        return 0
    if args.out is None:
        parser.error("an output folder is needed")

    out = args.out.resolve()
    if out == ROOT or ROOT in out.parents and "build" not in out.relative_to(ROOT).parts:
        sys.exit(f"mutants: {out} is inside the repository but not under build/")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    if args.bench:
        for folder in ("model", "sim", "tb"):
            shutil.copytree(ROOT / folder, out / folder)
        (out / "tools").mkdir()
        shutil.copy2(ROOT / "tools" / "run_bench.sh", out / "tools" / "run_bench.sh")

    place, edits = MUTANTS[args.mutant]
    for name, old, new in edits:
        path = out / "rtl" / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutants: {args.mutant}: the text to change is not found once in rtl/{name}")
        path.write_text(text.replace(old, new))
    print(f"{args.mutant}: {place}")
    print(f"mutated copy in {out / 'rtl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
