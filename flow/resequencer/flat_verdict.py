# ============================================================================
# flat_verdict.py  Verdict over the flat timing reports
# ============================================================================

import re
import sys

FIELDS = ("setup WNS", "hold WNS", "setup endpoints < 0", "hold endpoints < 0")


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            for field in FIELDS:
                match = re.match(re.escape(field) + r"\s+(-?[0-9.]+)", line)
                if match:
                    values[field] = float(match.group(1))
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return values


def main(paths):
    if not paths:
        print("flat timing: no report given")
        return 1
    failed = False
    for path in paths:
        try:
            values = read_report(path)
        except (OSError, ValueError) as error:
            print(f"flat timing: {error}")
            return 1
        misses = values["setup endpoints < 0"] + values["hold endpoints < 0"]
        verdict = "PASS" if misses == 0 and min(values["setup WNS"], values["hold WNS"]) >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{path}: setup {values['setup WNS']:.1f} ps, hold {values['hold WNS']:.1f} ps, "
              f"{int(misses)} ends missing: {verdict}")
    print("flat timing: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
