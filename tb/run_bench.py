import argparse
import pathlib
import subprocess
import sys
import time

TIME_LIMIT_S = 40.0


def run_name(entry):
    return entry.replace("=", "_").replace(",", "_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--only", help="run only the entries of this test")
    parser.add_argument("runs", nargs="+", help="plusargs entries, commas between plusargs")
    options = parser.parse_args()

    runs = options.runs
    if options.only:
        runs = [entry for entry in runs if entry.split(",")[0] == "test=" + options.only]
        if not runs:
            print(f"no run of test {options.only}")
            return 1

    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    rows = []
    total_s = 0.0
    for entry in runs:
        plusargs = ["+" + item for item in entry.split(",")] + [f"+period_ns={options.period_ns}"]
        started = time.monotonic()
        result = subprocess.run([options.binary] + plusargs, capture_output=True, text=True)
        elapsed = time.monotonic() - started
        total_s += elapsed
        output = result.stdout + result.stderr
        (logs / (run_name(entry) + ".log")).write_text(output)

        lines = [line for line in result.stdout.splitlines() if line.strip()]
        # Verilator's own closing report follows the bench's last line.
        bench_lines = [line for line in lines if not line.startswith("- ")]
        passed = (result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
                  and "BENCH FAIL" not in output)
        figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
        first_error = next((line for line in lines if line.startswith("ERROR")), "")
        rows.append((entry, passed, elapsed, figures, first_error))

    for entry, passed, elapsed, figures, first_error in rows:
        print(f"{'PASS' if passed else 'FAIL'}  {elapsed:6.1f} s  {entry}")
        for figure in figures:
            print(f"                {figure}")
        if not passed:
            print(f"                {first_error or 'no BENCH PASS line; see ' + str(logs / (run_name(entry) + '.log'))}")

    failed = sum(1 for row in rows if not row[1])
    print(f"total {total_s:.1f} s for {len(rows)} runs (sign-off allows {TIME_LIMIT_S:.0f} s)")
    if not options.only and total_s > TIME_LIMIT_S:
        print("the runs together exceed the time limit")
        failed += 1
    print(f"bench: {len(rows) - sum(1 for row in rows if not row[1])} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
