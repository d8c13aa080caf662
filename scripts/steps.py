"""Steps run side by side"""

import os
import subprocess
import sys
import time


class Step:
    """A shell command run from the repository root, once the steps that it needs have
    passed and the steps that it follows have ended, in a pool with a limit of its own"""

    def __init__(self, name, command, needs=(), after=(), pool="steps"):
        self.name = name
        self.command = command
        self.needs = list(needs)
        self.after = list(after)
        self.pool = pool


def check_order(steps, tag):
    names = [step.name for step in steps]
    for step in steps:
        for other in step.needs + step.after:
            if other not in names or names.index(other) >= names.index(step.name):
                raise SystemExit(f"[{tag}] step {step.name} needs {other}, which is not an earlier step")


def say(text):
    print(text, flush=True)


def show_log(path, tail):
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    if tail and len(lines) > tail:
        say(f"... the last {tail} of {len(lines)} lines of {path}:")
        lines = lines[-tail:]
    sys.stdout.write("".join(lines))


def run_steps(steps, limits, logs, tag, tail=None):
    """Run the steps, each into logs/NAME.log. A step whose needs failed does not run and
    counts as failed. Returns the names of the steps that passed and of those that failed,
    and each step's start and end time."""
    os.makedirs(logs, exist_ok=True)
    waiting = list(steps)
    running = {}
    passed, failed = [], []
    times = {}
    while waiting or running:
        # Steps whose needs failed do not run
        for step in list(waiting):
            missed = [need for need in step.needs if need in failed]
            if missed:
                waiting.remove(step)
                failed.append(step.name)
                say(f"[{tag}] {step.name}: FAILED, not run because {', '.join(missed)} failed")

        # Start the steps that may start, in the order given
        ended = set(passed) | set(failed)
        for step in list(waiting):
            busy = sum(1 for other, *_ in running.values() if other.pool == step.pool)
            if busy >= limits.get(step.pool, 1):
                continue
            if all(need in passed for need in step.needs) and all(other in ended for other in step.after):
                waiting.remove(step)
                log_path = os.path.join(logs, f"{step.name}.log")
                log = open(log_path, "w")
                say(f"[{tag}] {step.name}: {step.command}")
                process = subprocess.Popen(step.command, shell=True, stdout=log, stderr=subprocess.STDOUT)
                running[step.name] = (step, process, log, log_path, time.time())

        # Collect the steps that ended
        for name in list(running):
            step, process, log, log_path, start = running[name]
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            times[name] = (start, time.time())
            seconds = times[name][1] - start
            if process.returncode == 0:
                passed.append(name)
                say(f"[{tag}] {name}: passed in {seconds:.0f} s")
            else:
                failed.append(name)
                show_log(log_path, tail)
                say(f"[{tag}] {name}: FAILED (exit {process.returncode}) in {seconds:.0f} s, log {log_path}")

        ended = set(passed) | set(failed)
        startable = [step for step in waiting
                     if all(need in passed for need in step.needs) and all(other in ended for other in step.after)]
        doomed = [step for step in waiting if any(need in failed for need in step.needs)]
        if running and not any(process.poll() is not None for _, process, *_ in running.values()):
            time.sleep(1)
        elif waiting and not running and not startable and not doomed:
            # Nothing runs and nothing can start: a need that never ran
            for step in waiting:
                failed.append(step.name)
                say(f"[{tag}] {step.name}: FAILED, its needs never passed")
            waiting = []
    return passed, failed, times
