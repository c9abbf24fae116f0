#!/usr/bin/env python3
import argparse

from layout import Report, open_layout

SLVT_LIMIT = 25.0


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    layout = open_layout(args.def_path, args.lef, "SLVT share")
    report = Report(layout.level)
    cells = layout.instances("cells")
    slvt = [name for name in cells if layout.master(name).name.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    report.line("SLVT share", f"{len(slvt):,} of {len(cells):,} cells, {share:.2f}% (at most {SLVT_LIMIT:g}%)",
                bool(cells) and share <= SLVT_LIMIT)
    report.finish()


if __name__ == "__main__":
    main()
