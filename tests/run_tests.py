#!/usr/bin/env python3
import concurrent.futures
import os
import subprocess
import sys
import threading
import time

targets = sys.argv[1:]
if not targets:
    print("run_tests: no test targets given")
    print("0 passed, 1 failed")
    sys.exit(1)

log_dir = os.path.join(os.environ.get("BUILD", "build"), "test_logs")
os.makedirs(log_dir, exist_ok=True)
timeout = int(os.environ.get("TEST_TIMEOUT", "900"))
jobs = int(os.environ.get("TEST_JOBS", "6"))


# Builds that run beside the tests (TEST_BACKGROUND, make targets), and the tests that wait
# for them (TEST_AFTER_BACKGROUND). A test that waits fails at once when the build failed,
# so that parallel tests do not each start the same build again.
background_targets = os.environ.get("TEST_BACKGROUND", "").split()
after_background = set(os.environ.get("TEST_AFTER_BACKGROUND", "").split())
background_log = os.path.join(log_dir, "background_build.log")
background_done = threading.Event()
background_status = [0]


def build_background():
    with open(background_log, "w") as log:
        try:
            background_status[0] = subprocess.run(["make", "--no-print-directory", "-k"] + background_targets,
                                                  stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run make: {error}\n")
            background_status[0] = 1
    background_done.set()


def run(target):
    start = time.time()
    log_path = os.path.join(log_dir, target + ".log")
    if target in after_background and background_targets:
        background_done.wait()
        if background_status[0] != 0:
            with open(log_path, "w") as log:
                log.write(f"the build of {' '.join(background_targets)} failed, log {background_log}\n")
            return target, f"build failed, log {background_log}", time.time() - start, log_path
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "--no-print-directory", target],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            why = "" if result.returncode == 0 else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            why = f"time-out after {timeout} s"
    return target, why, time.time() - start, log_path


# tests that are known to fail stay in the run and are counted, with their reason
known = {}
if os.path.exists("tests/known_misses.txt"):
    for line in open("tests/known_misses.txt"):
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.strip().partition(" ")
            known[name] = reason.strip()

passed, failed, unlisted = 0, 0, 0
if background_targets:
    threading.Thread(target=build_background, daemon=True).start()
else:
    background_done.set()
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    for target, why, seconds, log_path in pool.map(run, targets):
        if not why:
            passed += 1
            note = " (listed as a miss, now passes)" if target in known else ""
            print(f"{target}: passed ({seconds:.0f} s){note}", flush=True)
            continue
        failed += 1
        if target in known:
            print(f"{target}: failed, a listed miss: {known[target]} ({why}, {seconds:.0f} s)", flush=True)
            continue
        unlisted += 1
        print(f"{target}: failed ({why}, {seconds:.0f} s, log {log_path})", flush=True)
        with open(log_path, errors="replace") as log:
            for line in log.readlines()[-25:]:
                print("    " + line.rstrip())

if failed > unlisted:
    print(f"{failed - unlisted} of the failures are listed misses in tests/known_misses.txt")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if unlisted else 0)
