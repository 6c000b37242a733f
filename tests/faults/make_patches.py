#!/usr/bin/env python3
import difflib
import pathlib
import sys

REGION = "rtl/rbt_region.sv"
BANK = "rtl/rbt_cache_bank.sv"
STAGE = "rtl/rbt_stage.sv"

# ENABLES AS WRITTEN
REGION_ENABLE = """    assign clk_en = clear_busy
                  | (prog_issue & (prog_index[9:8] == 2'(m)))
                  | (desc_valid & (desc.key[9:8] == 2'(m)));
"""
TAG_ENABLE = "  assign tag_clk_en = lookup_offer || fill_read_q || fill_write_q || walk_read;\n"
DATA_ENABLE = "  assign data_clk_en = lookup_offer || fill_read_q || fill_write_q;\n"
STAGE_DATA_PIN = "        .clk_en  (data_ce[g]),\n"
LIST_PIN = "      .clk_en  (list_ce[g]),\n"

# REGISTERED CLEAR TERM
CLEAR_DECLARATION = (REGION, "  logic [7:0]  clear_row;\n",
                     "  logic [7:0]  clear_row;\n  logic        clear_open;\n")
CLEAR_FLOP = (REGION, """  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
""", """  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_open <= 1'b0;
    end else begin
      clear_open <= clear_busy;
    end
  end

  always_ff @(posedge clk) begin
""")


def region_enable(first, row, lookup=True):
    text = f"    assign clk_en = {first}\n                  | (prog_issue{row} & (prog_index[9:8] == 2'(m)))"
    if lookup:
        text += "\n                  | (desc_valid & (desc.key[9:8] == 2'(m)))"
    return text + ";\n"


FAULTS = {
    "region_clear": (
        "the region macros' clock gates stay closed for the clear after reset",
        [(REGION, REGION_ENABLE, """    assign clk_en = (prog_issue & (prog_index[9:8] == 2'(m)))
                  | (desc_valid & (desc.key[9:8] == 2'(m)));
""")]),
    "region_reset": (
        "the region macros' clear term is registered and cleared by the core reset,\n"
        "so the gates are closed in the first cycle after reset, when rows 0, 256, 512 and 768 are cleared",
        [CLEAR_DECLARATION, (REGION, REGION_ENABLE, region_enable("clear_open", "")), CLEAR_FLOP]),
    "region_after_reset": (
        "the region macros' clear term is registered and cleared by the core reset, and the\n"
        "gates are held open by the reset itself, so they are closed only in the first cycle after reset,\n"
        "when rows 0, 256, 512 and 768 are cleared",
        [CLEAR_DECLARATION, (REGION, REGION_ENABLE, region_enable("rst | clear_open", "")), CLEAR_FLOP]),
    "region_row_read": (
        "the region macros' clock gates stay closed for a control-port row read",
        [(REGION, REGION_ENABLE, region_enable("clear_busy", " & prog_write"))]),
    "region_row_write": (
        "the region macros' clock gates stay closed for a control-port row write",
        [(REGION, REGION_ENABLE, region_enable("clear_busy", " & ~prog_write"))]),
    "region_lookup": (
        "the region macros' clock gates stay closed for a lookup",
        [(REGION, REGION_ENABLE, region_enable("clear_busy", "", lookup=False))]),
    "cache_lookup": (
        "the cache macros' clock gates stay closed for a lookup",
        [(BANK, TAG_ENABLE + DATA_ENABLE,
          "  assign tag_clk_en = fill_read_q || fill_write_q || walk_read;\n"
          "  assign data_clk_en = fill_read_q || fill_write_q;\n")]),
    "cache_fill_read": (
        "the cache macros' clock gates stay closed for a fill read",
        [(BANK, TAG_ENABLE + DATA_ENABLE,
          "  assign tag_clk_en = lookup_offer || fill_write_q || walk_read;\n"
          "  assign data_clk_en = lookup_offer || fill_write_q;\n")]),
    "cache_fill_write": (
        "the cache macros' clock gates stay closed for a fill write",
        [(BANK, TAG_ENABLE + DATA_ENABLE,
          "  assign tag_clk_en = lookup_offer || fill_read_q || walk_read;\n"
          "  assign data_clk_en = lookup_offer || fill_read_q;\n")]),
    "cache_walk": (
        "the cache tag macro's clock gate stays closed for a walk read",
        [(BANK, TAG_ENABLE, "  assign tag_clk_en = lookup_offer || fill_read_q || fill_write_q;\n")]),
    "stage_park": (
        "the staging and piece-list clock gates stay closed for a park",
        [(STAGE, STAGE_DATA_PIN, "        .clk_en  (data_ce[g] & ~data_we[g]),\n"),
         (STAGE, LIST_PIN, "      .clk_en  (list_ce[g] & ~list_we[g]),\n")]),
    "stage_replay": (
        "the staging and piece-list clock gates stay closed for a replay read",
        [(STAGE, STAGE_DATA_PIN, "        .clk_en  (data_ce[g] & data_we[g]),\n"),
         (STAGE, LIST_PIN, "      .clk_en  (list_ce[g] & (list_we[g] | token.cancel)),\n")]),
    "stage_cancel": (
        "the piece-list clock gate stays closed for a cancel read",
        [(STAGE, LIST_PIN, "      .clk_en  (list_ce[g] & (list_we[g] | ~token.cancel)),\n")]),
}


def make(folder, name, summary, edits):
    originals = {}
    changed = {}
    for path, old, new in edits:
        if path not in changed:
            originals[path] = pathlib.Path(path).read_text()
            changed[path] = originals[path]
        count = changed[path].count(old)
        if count != 1:
            sys.exit(f"make_patches: {name}: {path} holds {count} copies of\n{old}")
        changed[path] = changed[path].replace(old, new)

    text = f"deliberate test bug: {summary}\n\n"
    for path in originals:
        text += "".join(difflib.unified_diff(
            originals[path].splitlines(keepends=True), changed[path].splitlines(keepends=True),
            fromfile=f"a/{path}", tofile=f"b/{path}", n=1))
    (folder / f"{name}.patch").write_text(text)


folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "tests/faults")
for name, (summary, edits) in FAULTS.items():
    make(folder, name, summary, edits)
