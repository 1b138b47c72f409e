#!/usr/bin/env python3
"""Peak memory of a command's process tree."""

import argparse
import os
import subprocess
import sys
import time


def tree_rss(root):
    """Sum the resident memory of a process and all its descendants, in bytes."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            parent = int(fields[1])
            pages = int(fields[21])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE")
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def machine_used():
    """Give the machine's used memory, total less available, in bytes."""
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":")
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"], values["MemTotal"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # Sample the tree and the machine until the command ends
    process = subprocess.Popen(command)
    peak_tree = 0
    peak_machine = 0
    total = machine_used()[1]
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_rss(process.pid))
        peak_machine = max(peak_machine, machine_used()[0])
        time.sleep(args.interval)
    gib = 1024 ** 3
    print(f"peak memory: {args.label}: {peak_tree / gib:.1f} GiB resident in its processes, "
          f"machine {peak_machine / gib:.1f} of {total / gib:.1f} GiB used, sampled every {args.interval:g} s, "
          f"exit {process.returncode}", flush=True)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
