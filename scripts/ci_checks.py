#!/usr/bin/env python3
"""CI checks of Mesquite-PFCWD."""

import subprocess
import sys
import threading
import time
from pathlib import Path

LOGS = Path("build/ci")

# Two chains of make targets that share no files run side by side
CHAINS = [
    [
        ("lint", "lint"),
        ("reference model", "model-test"),
        ("function sign-off", "signoff-function"),
        ("four-state reset check", "reset-check"),
        ("reset check on a bad input", "reset-check-bad"),
        ("reset uses", "reset-uses"),
        ("reset uses on a bad input", "reset-uses-bad"),
        ("skew windows on bad inputs", "skew-windows-bad"),
        ("timing checks on bad inputs", "timing-checks-cases"),
    ],
    [
        ("partition placement", "port-place"),
        ("partition equivalence", "equiv-port"),
        ("partition scan shift", "scan-shift-port"),
        ("scan shift on bad netlists", "scan-shift-bad"),
        ("early sign-off", "signoff-early"),
        ("floorplan and scan", "check-floorplan"),
    ],
]

results = []
lock = threading.Lock()


def run_chain(chain):
    for name, target in chain:
        log = LOGS / f"{target}.log"
        start = time.time()
        with lock:
            print(f"=== {name}: make {target} (log {log})", flush=True)
        with open(log, "w") as out:
            status = subprocess.run(["make", target], stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        tail = log.read_text(errors="replace").splitlines()[-25:]
        with lock:
            verdict = "passed" if status == 0 else f"FAILED (exit {status})"
            print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
            for line in tail:
                print(f"    {line}")
            results.append((name, status == 0))


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    threads = [threading.Thread(target=run_chain, args=(chain,)) for chain in CHAINS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    failed = [name for name, passed in results if not passed]
    for name in failed:
        print(f"failed: {name}")
    expected = sum(len(chain) for chain in CHAINS)
    if len(results) != expected:
        print(f"only {len(results)} of {expected} steps ran")
        failed.append("missing steps")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
