#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path

build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/cfeb")
written = build / "reports" / "floorplan" / "power_sources.toml"
configurations = [Path("signoff/cfeb.toml"), Path("signoff/cfeb_eco.toml"), Path("signoff/cfeb_metal.toml")]

failures = 0
if not written.is_file():
    print(f"FAIL  {written} is missing")
    sys.exit(1)
grid = tomllib.loads(written.read_text()).get("sources", {})
if not grid.get("VDD") or not grid.get("VSS"):
    print(f"FAIL  {written} holds no VDD and VSS feed points")
    sys.exit(1)

for configuration in configurations:
    try:
        sources = tomllib.loads(configuration.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {configuration}: no power sources ({error})")
        failures += 1
        continue
    for net in ("VDD", "VSS"):
        committed = sorted(tuple(point) for point in sources.get(net, []))
        expected = sorted(tuple(point) for point in grid[net])
        if committed == expected:
            print(f"PASS  {configuration} {net}: {len(committed)} feed points as the grid writes them")
            continue
        failures += 1
        missing = [point for point in expected if point not in committed]
        extra = [point for point in committed if point not in expected]
        print(f"FAIL  {configuration} {net}: {len(committed)} feed points, the grid writes {len(expected)}"
              f" ({len(missing)} missing, first {missing[:1]}; {len(extra)} not in the grid, first {extra[:1]})")

print("power sources check: " + ("passed" if failures == 0 else f"{failures} failed"))
sys.exit(1 if failures else 0)
