# Simulation run of a project check

import os
import re
import signal
import subprocess
import threading
import time


def run_simulation(files, command, timeout, out, progress, summary):
    """Run the simulator on a file list, echo the bench's progress and judge its summary line"""
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"simulation: FAIL, missing input {missing[0]}")
        return 1
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    log_path = out / "sim.log"
    print(f"simulation: {len(files)} files, log in {log_path}", flush=True)

    # Stop the whole run at the time-out
    started = time.monotonic()
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, text=True, errors="replace", start_new_session=True)
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    verdict = None
    tail = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            tail = (tail + [line])[-15:]
            if re.match(progress, line):
                print(line, end="", flush=True)
            found = re.match(summary, line)
            if found:
                verdict = found.group(1)
    status = process.wait()
    timer.cancel()
    elapsed = time.monotonic() - started

    if expired.is_set():
        print(f"simulation: FAIL, stopped at the time-out of {timeout} s")
        return 1
    if verdict is None:
        print(f"simulation: FAIL, exit status {status} without the bench's summary, last lines of the log:")
        print("".join(tail), end="")
        return 1
    if status != 0 or verdict != "PASS":
        print(f"simulation: FAIL, exit status {status}, bench summary {verdict}")
        return 1
    print(f"simulation: passed in {elapsed:.1f} s")
    return 0
