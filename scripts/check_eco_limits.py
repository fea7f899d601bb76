#!/usr/bin/env python3
# ============================================================================
# check_eco_limits.py : ECO limits equal the base limits but two
# ============================================================================
"""check_eco_limits.py BASE ECO

The production stepping's limits file may differ from the base stepping's
in two values only: timing.max_slew_ns (0.120) and the hold uncertainty of
the clock entry named "*" (0.010). Any other difference, a missing file or
one that does not parse fails. Comments and layout are not compared."""

import sys
import tomllib

PRODUCTION_SLEW_NS = 0.120
PRODUCTION_HOLD_NS = 0.010


def fail(message):
    print(f"check_eco_limits: FAIL, {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


def star_clock(limits, path):
    entries = [entry for entry in limits.get("timing", {}).get("clock", []) if entry.get("name") == "*"]
    if len(entries) != 1:
        fail(f"{path}: {len(entries)} clock entries named '*', expected 1")
    return entries[0]


def differences(base, eco, where=""):
    if isinstance(base, dict) and isinstance(eco, dict):
        found = []
        for key in sorted(set(base) | set(eco)):
            place = f"{where}.{key}" if where else key
            if key not in base:
                found.append(f"{place} only in the ECO limits")
            elif key not in eco:
                found.append(f"{place} only in the base limits")
            else:
                found += differences(base[key], eco[key], place)
        return found
    if isinstance(base, list) and isinstance(eco, list):
        if len(base) != len(eco):
            return [f"{where} has {len(eco)} entries, base {len(base)}"]
        found = []
        for index, (left, right) in enumerate(zip(base, eco)):
            found += differences(left, right, f"{where}[{index}]")
        return found
    if type(base) is not type(eco) or base != eco:
        return [f"{where} is {eco!r}, base {base!r}"]
    return []


def main():
    if len(sys.argv) != 3:
        fail("usage: check_eco_limits.py BASE ECO")
    base_path, eco_path = sys.argv[1:]
    base = load(base_path)
    eco = load(eco_path)

    # Production values
    slew = eco.get("timing", {}).get("max_slew_ns")
    if slew != PRODUCTION_SLEW_NS:
        fail(f"timing.max_slew_ns is {slew!r}, the production stepping's is {PRODUCTION_SLEW_NS}")
    eco_clock = star_clock(eco, eco_path)
    base_clock = star_clock(base, base_path)
    uncertainty = eco_clock.get("uncertainty_ns")
    if not isinstance(uncertainty, list) or len(uncertainty) != 2 or uncertainty[0] != PRODUCTION_HOLD_NS:
        fail(f"hold uncertainty is {uncertainty!r}, the production stepping's is {PRODUCTION_HOLD_NS}")

    # Everything else as in the base
    eco["timing"]["max_slew_ns"] = base.get("timing", {}).get("max_slew_ns")
    base_uncertainty = base_clock.get("uncertainty_ns")
    if not isinstance(base_uncertainty, list) or len(base_uncertainty) != 2:
        fail(f"{base_path}: clock '*' has no hold and setup uncertainty")
    eco_clock["uncertainty_ns"] = [base_uncertainty[0], uncertainty[1]]
    found = differences(base, eco)
    if found:
        fail(f"{len(found)} differences besides the two production values: " + "; ".join(found))
    print(f"check_eco_limits: PASS, {eco_path} differs from {base_path} in max_slew_ns "
          f"({PRODUCTION_SLEW_NS}) and hold uncertainty ({PRODUCTION_HOLD_NS}) only")


if __name__ == "__main__":
    main()
