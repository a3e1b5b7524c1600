#!/usr/bin/env python3
"""Check that each gating miter compares every register of both releases."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def read_job(path):
    """Return the read commands of each task and the files of a SymbiYosys job."""
    section = None
    reads = {}
    verilog = []
    files = {}
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^\[(\w+)\]", line)
        if header:
            section = header.group(1)
            continue
        if section == "script":
            match = re.match(r"^(\w+): read_slang (.*) --top (\w+)$", line)
            if match:
                reads[match.group(1)] = (match.group(2).split(), match.group(3))
            match = re.match(r"^(?:(\w+): )?read_verilog (.*)$", line)
            if match:
                verilog.append((match.group(1), match.group(2).split()))
        elif section == "files" and line.strip() and not line.startswith("#"):
            source = Path(line.split()[-1])
            files[source.name] = source
    return reads, verilog, files


def command(arguments, files):
    """Give a read command's arguments with the files' full paths."""
    return " ".join(word if word.startswith("-") else str(files[word]) for word in arguments)


def registers(verilog, arguments, files, top, work):
    """List the flop outputs of one module by name, from Yosys."""
    script = "".join(f"read_verilog {command(words, files)}; " for words in verilog)
    script += (f"read_slang {command(arguments, files)} --top {top}; proc; "
               f"tee -q -o {work}/{top}.txt select -list t:$*dff* %x:+[Q] w:* %i")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work)
    names = []
    for line in Path(work, f"{top}.txt").read_text().splitlines():
        if line.startswith(f"{top}/"):
            names.append(line[len(top) + 1:])
    return sorted(names)


def pattern(instance, name):
    """Match a register in the miter, with any index in place of each number."""
    parts = re.split(r"\[\d+\]", name)
    body = r"\[[^\]]+\]".join(re.escape(part) for part in parts)
    return re.compile(rf"\b{instance}\.{body}(?![\w$])")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", help="SymbiYosys job with absolute paths in [files]")
    args = parser.parse_args()

    reads, verilog, files = read_job(args.job)
    failed = []
    with tempfile.TemporaryDirectory() as work:
        for task, (arguments, miter_top) in reads.items():
            miter_name = f"{miter_top}.sv"
            miter = files[miter_name].read_text()
            design = [word for word in arguments if word != miter_name]
            missing = []
            counts = []
            for instance in ("gated", "ungated"):
                found = re.search(rf"^\s*(\w+)\s+{instance}\s*\(", miter, re.MULTILINE)
                if not found:
                    print(f"formal-registers: {task} has no instance {instance}")
                    failed.append(task)
                    continue
                module = found.group(1)
                task_verilog = [words for owner, words in verilog if owner in (None, task)]
                names = registers(task_verilog, design, files, module, work)
                counts.append(f"{len(names)} of {module}")
                missing += [f"{instance}.{name}" for name in names if not pattern(instance, name).search(miter)]
            if missing:
                print(f"formal-registers: {task} leaves out {' '.join(missing)}")
                failed.append(task)
            else:
                print(f"formal-registers: {task} compares every register, {' and '.join(counts)}")

    if failed:
        print(f"formal-registers FAIL: {' '.join(sorted(set(failed)))}")
        return 1
    print(f"formal-registers PASS: {len(reads)} miters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
