#!/usr/bin/env python3
import argparse
import fcntl
import json
import os
import signal
import subprocess
import sys
import time

RESERVE_GB = 5.0
POLL_SECONDS = 10
SAMPLE_SECONDS = 2


def read_field(path, key):
    try:
        with open(path) as report:
            return next(int(line.split()[1]) for line in report if line.startswith(key))
    except (OSError, StopIteration, ValueError):
        return None


# fields after the command name, which may hold spaces: state, parent, group, and the start time at 19
def stat_fields(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return stat.read().rsplit(")", 1)[1].split()
    except OSError:
        return None


def start_time(pid):
    fields = stat_fields(pid)
    return int(fields[19]) if fields else None


# ledger of admitted jobs, each dropped once its process is gone
def update_ledger(path, change):
    with open(path, "a+") as ledger:
        fcntl.flock(ledger, fcntl.LOCK_EX)
        ledger.seek(0)
        try:
            jobs = json.loads(ledger.read() or "[]")
        except json.JSONDecodeError:
            print(f"memory_slot: {path} is not readable JSON and is started again", file=sys.stderr)
            jobs = []
        jobs = [job for job in jobs if job.get("start") is not None and start_time(job.get("pid")) == job["start"]]
        result = change(jobs)
        ledger.seek(0)
        ledger.truncate()
        json.dump(jobs, ledger, indent=1)
        return result


def admit(path, gb, budget, command):
    entry = {"pid": os.getpid(), "start": start_time(os.getpid()), "gb": gb, "command": " ".join(command)}

    # a job over the whole budget is let in once nothing else holds a reservation
    def try_admit(jobs):
        held = sum(job["gb"] for job in jobs)
        if held + gb <= budget or not jobs:
            jobs.append(entry)
            return None
        return held

    asked, waiting = time.time(), False
    while (held := update_ledger(path, try_admit)) is not None:
        if not waiting:
            print(f"memory_slot: waiting for {gb:g} GB, {held:g} of {budget:.1f} GB reserved", flush=True)
            waiting = True
        time.sleep(POLL_SECONDS)
    if waiting:
        print(f"memory_slot: admitted after {(time.time() - asked) / 60:.1f} min", flush=True)
    if gb > budget:
        print(f"memory_slot: {gb:g} GB is more than the budget, so the job runs alone", flush=True)


def release(path):
    def drop_own(jobs):
        jobs[:] = [job for job in jobs if job["pid"] != os.getpid()]

    update_ledger(path, drop_own)


# memory of the process tree, by parent and by process group, PSS where readable
def tree_memory(root):
    parents = {}
    for name in filter(str.isdigit, os.listdir("/proc")):
        if fields := stat_fields(name):
            parents[int(name)] = (int(fields[1]), int(fields[2]))
    members = {root} | {pid for pid, (_, group) in parents.items() if group == root}
    while grown := {pid for pid, (parent, _) in parents.items() if parent in members} - members:
        members |= grown
    kilobytes, threads = 0, 0
    for pid in members:
        status = f"/proc/{pid}/status"
        kilobytes += read_field(f"/proc/{pid}/smaps_rollup", "Pss:") or read_field(status, "VmRSS:") or 0
        threads += read_field(status, "Threads:") or 0
    return kilobytes / 2**20, threads


def command_threads(command):
    for word, following in zip(command, command[1:]):
        if word in ("-j", "--jobs"):
            return following
    return next((word[2:] for word in command if word.startswith("-j") and word[2:].isdigit()), "-")


def main():
    parser = argparse.ArgumentParser(description="run a command under a memory reservation")
    parser.add_argument("--gb", type=float, required=True)
    parser.add_argument("--ledger", default=os.environ.get("MQE_MEMORY_LEDGER", "/var/tmp/mqe-memory.json"))
    parser.add_argument("--budget-gb", type=float)
    parser.add_argument("--record")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")
    budget = args.budget_gb
    if budget is None:
        total = read_field("/proc/meminfo", "MemTotal:") / 2**20
        budget = total - RESERVE_GB
        print(f"memory_slot: budget {budget:.1f} GB (MemTotal {total:.1f} GB less {RESERVE_GB:g} GB)", flush=True)

    admit(args.ledger, args.gb, budget, command)
    began = time.time()
    try:
        child = subprocess.Popen(command, process_group=0)
    except OSError as error:
        release(args.ledger)
        print(f"memory_slot: {error}", file=sys.stderr)
        return 127

    def forward(signum, frame):
        try:
            os.killpg(child.pid, signum)
        except ProcessLookupError:
            pass

    for number in (signal.SIGTERM, signal.SIGINT):
        signal.signal(number, forward)
    peak_gb, peak_threads = 0.0, 0
    try:
        while child.poll() is None:
            if args.record:
                gb, threads = tree_memory(child.pid)
                peak_gb, peak_threads = max(peak_gb, gb), max(peak_threads, threads)
            try:
                child.wait(SAMPLE_SECONDS)
            except subprocess.TimeoutExpired:
                pass
    finally:
        release(args.ledger)
    status = child.returncode if child.returncode >= 0 else 128 - child.returncode

    if args.record:
        os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
        with open(args.record, "a") as record:
            record.write(f"{time.strftime('%Y-%m-%d %H:%M', time.localtime(began))}  peak {peak_gb:.2f} GB"
                         f"  reserved {args.gb:g} GB  {(time.time() - began) / 60:.1f} min"
                         f"  threads {command_threads(command)} ({peak_threads} tasks)  exit {status}"
                         f"  {' '.join(command)}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
