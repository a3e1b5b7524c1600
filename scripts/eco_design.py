#!/usr/bin/env python3
"""Point a copied design description at the patched sources beside it."""
import json
import sys
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, prefix):
    return f"{prefix}/{path}" if path.startswith(PATCHED) else path


def main():
    design_path = Path(sys.argv[1])
    prefix = sys.argv[2].rstrip("/")
    design = json.loads(design_path.read_text())

    # Rewrite the RTL, bench and model paths
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, prefix) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], prefix)

    # Check that every file named is there
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] if not Path(path).is_file()]
    if missing:
        sys.exit(f"eco_design: {len(missing)} files missing, such as {missing[0]}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {design_path} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
