#!/usr/bin/env python3
"""tests/formal/mutate.py NAME RTL_DIR OUT_DIR: writes the mutated module of a surviving mutant.

The formal checks compare a module of rtl/ with its mutant. The mutant is made here from the RTL
as it stands, by exact text edits, so that it follows every later change of the module; an edit
whose text is no longer in the RTL stops the check instead of comparing a stale copy.
"""
import pathlib
import sys

SYNC_RESET = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE[0]}};
    end else begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end
"""
SYNC_NO_RESET = """\
  // mutation: no reset branch, the chain shifts in reset as well
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end
"""

SORTED_RESET = """\
      sorted_first   <= 1'b0;
      sorted_last    <= 1'b0;
      list_final     <= 1'b0;
    end else begin
      sorted_present <= record_valid;
      sorted_first   <= record_valid & record_first;
      sorted_last    <= records_complete;
      list_final     <= sorted_last;
    end
  end
"""
# LIST_FINAL_NO_RESET takes the reset off list_final as well: the bad input of the check
SORTED_NO_RESET = """\
      sorted_first   <= 1'b0;
`ifndef LIST_FINAL_NO_RESET
      list_final     <= 1'b0;
`endif
    end else begin
      sorted_present <= record_valid;
      sorted_first   <= record_valid & record_first;
`ifndef LIST_FINAL_NO_RESET
      list_final     <= sorted_last;
`endif
    end
  end

  // mutation: no reset branch for sorted_last, it loads in reset as well
  always_ff @(posedge clk) begin
    sorted_last <= records_complete;
`ifdef LIST_FINAL_NO_RESET
    list_final  <= sorted_last;
`endif
  end
"""

# mutant: (source module, [(old text, new text), ...])
MUTANTS = {
    "mutant24": ("cvt_sync", [
        ("module cvt_sync #(", "module cvt_sync_mutant #("),
        ("  input  logic rst_n,\n",
         "  /* verilator lint_off UNUSEDSIGNAL */\n  input  logic rst_n,\n"
         "  /* verilator lint_on UNUSEDSIGNAL */\n"),
        (SYNC_RESET, SYNC_NO_RESET),
    ]),
    "mutant102": ("cvt_top_four", [
        ("module cvt_top_four #(", "module cvt_top_four_mutant #("),
        (SORTED_RESET, SORTED_NO_RESET),
    ]),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{'|'.join(MUTANTS)}}} RTL_DIR OUT_DIR")
    name, rtl, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    module, edits = MUTANTS[name]
    text = (rtl / f"{module}.sv").read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL {name}: the edit's text stands {count} times in {module}.sv, not once:\n{old}")
        text = text.replace(old, new)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{module}_mutant.sv").write_text(text)
    print(f"{name}: wrote {out / f'{module}_mutant.sv'}")


if __name__ == "__main__":
    main()
