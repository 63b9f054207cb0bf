"""Share of the SRAMs in the top's sign-off power, from its per-instance report."""
import csv
import sys


def main():
    report, out = sys.argv[1], sys.argv[2]
    try:
        with open(report, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"FAIL power_share: no report {report} ({error})")
        return 1
    if not rows or "total_w" not in rows[0] or "cell" not in rows[0]:
        print(f"FAIL power_share: {report} has no cell and total_w columns")
        return 1

    total = 0.0
    sram = 0.0
    count = 0
    for row in rows:
        try:
            watts = float(row["total_w"])
        except ValueError:
            print(f"FAIL power_share: unparsed power {row['total_w']!r} of {row.get('instance')}")
            return 1
        total += watts
        if row["cell"].startswith("fakeram"):
            sram += watts
            count += 1
    if total <= 0.0 or count == 0:
        print(f"FAIL power_share: total {total} W over {count} SRAMs in {report}")
        return 1

    line = (f"PASS power_share: {count} SRAMs take {1e3 * sram:.2f} mW of {1e3 * total:.2f} mW "
            f"({100.0 * sram / total:.1f}%), {1e3 * sram / count:.2f} mW each (informational)")
    with open(out, "w") as handle:
        handle.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
