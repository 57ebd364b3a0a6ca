#!/usr/bin/env python3
"""Self-test of the flow's global-route overflow check (route_overflow in
flow/checks.tcl): it must count a congestion report, accept a clean route,
and stop on a report without figures, on a missing congestion table and on
a report that disagrees with the table, such as one that was not written.

The reports and tables here are written for this test in the router's
formats. Run from the repository's top folder: tclsh must be on PATH.
"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = os.path.join("flow", "checks.tcl")

# report, router text, expected exit status, expected output
CASES = [
    ("two_edges.rpt", "table_3.txt", 0, "3 2"),
    ("two_edges.rpt", None, 0, "3 2"),
    (None, "table_0.txt", 0, "0 0"),
    (None, None, 0, "0 0"),
    (None, "table_3.txt", 1, "check: FAIL the congestion table gives 3 tracks over, the report 0"),
    ("two_edges.rpt", "table_0.txt", 1, "check: FAIL the congestion table gives 0 tracks over, the report 3"),
    ("no_figures.rpt", None, 1, "check: FAIL unparsed entry"),
    ("two_edges.rpt", "no_table.txt", 1, "check: FAIL the global route printed no congestion table"),
]


def run(report, text):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "case.tcl")
        missing = os.path.join(work, "missing.rpt")
        with open(script, "w") as handle:
            handle.write("source {%s}\n" % os.path.abspath(CHECKS))
            handle.write("set text {}\n")
            if text:
                handle.write("set f [open {%s}]; set text [read $f]; close $f\n" % os.path.join(HERE, text))
            path = os.path.join(HERE, report) if report else missing
            handle.write("puts [route_overflow {%s} $text]\n" % path)
        result = subprocess.run(["tclsh", script], capture_output=True, text=True)
        return result.returncode, (result.stdout + result.stderr).strip()


def main():
    if not os.path.exists(CHECKS):
        sys.exit("route_overflow selftest: run from the repository's top folder")
    failed = 0
    for report, text, status, output in CASES:
        code, printed = run(report, text)
        ok = code == status and printed.startswith(output)
        failed += not ok
        print("%s report %s, table %s: exit %d, '%s'" % ("pass" if ok else "FAIL", report or "missing",
                                                         text or "none", code, printed.splitlines()[-1] if printed else ""))
    if failed:
        sys.exit("route_overflow selftest: %d of %d cases failed" % (failed, len(CASES)))
    print("route_overflow selftest: all %d cases as expected" % len(CASES))


if __name__ == "__main__":
    main()
