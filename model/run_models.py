#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parent

# sizes at which each model is checked, as constant overrides
SIZES = {
    "message-versions": ("message.m", "stuttering", {"VERSIONS": 3, "LINES": 1, "WAYS": 3, "ACCESSES": 4}),
    "message-sets": ("message.m", "stuttering", {"VERSIONS": 2, "LINES": 3, "WAYS": 2, "ACCESSES": 4}),
    "message-buffers": ("message.m", "stuttering", {"VERSIONS": 1, "LINES": 3, "WAYS": 3, "ACCESSES": 5}),
    "pipeline": ("pipeline.m", "off", {"VERSIONS": 2, "ACCESSES": 5, "PROBES": "false"}),
    "pipeline-probes": ("pipeline.m", "off", {"VERSIONS": 2, "ACCESSES": 4, "PROBES": "true"}),
}

# the message model with the RTL's order, a miss's request sent before the eviction of its dirty victim
for size in ("message-versions", "message-sets", "message-buffers"):
    source, deadlock, constants = SIZES[size]
    SIZES[f"{size}-request-at-miss"] = (source, deadlock, {**constants, "REQUEST_AT_MISS": "true"})

# each variant removes one fix and must fail
VARIANTS = [
    ("R1", "pipeline", {"FIX_R1": "false"}),
    ("R2", "pipeline", {"FIX_R2": "false"}),
    ("R3", "pipeline", {"FIX_R3": "false"}),
    ("R4", "pipeline", {"FIX_R4": "false"}),
    ("R5", "message-versions", {"FIX_R5": "false"}),
    ("R6-read-bits", "message-versions", {"FIX_R6_READ_BITS": "false"}),
    ("R6-probe-fold", "message-versions", {"FIX_R6_PROBE_FOLD": "false"}),
    ("R7-wb-channel", "message-sets", {"FIX_R7_WB_CHANNEL": "false"}),
    ("R7-wb-buffer", "message-buffers", {"FIX_R7_WB_BUFFER": "false"}),
    ("R7-probe-slot", "pipeline-probes", {"FIX_R7_PROBE_SLOT": "false"}),
    ("case1", "message-versions", {"FIX_CASE1": "false"}),
    ("case2", "message-sets", {"FIX_CASE2": "false"}),
    ("case3", "message-sets", {"FIX_CASE3": "false"}),
    ("case4", "message-versions", {"FIX_CASE4": "false"}),
    ("case5", "message-versions", {"FIX_CASE5": "false"}),
    ("case6", "pipeline", {"FIX_CASE6": "false", "QUEUE": 1}),
    ("room-evict", "message-sets", {"FIX_ROOM_EVICT": "false"}),
    ("upgrade-reserve", "message-sets", {"FIX_UPGRADE_RESERVE": "false"}),
    ("victim-load", "message-sets", {"FIX_VICTIM_LOAD": "false"}),
    ("fill-after-eviction", "message-buffers-request-at-miss", {"FIX_FILL_AFTER_EVICTION": "false"}),
    ("probe-after-install", "message-buffers-request-at-miss", {"FIX_PROBE_AFTER_INSTALL": "false"}),
]


def write_model(source, overrides, target):
    text = (MODEL_DIR / source).read_text()
    for name, value in overrides.items():
        text, count = re.subn(rf"^  {name}: .*;$", f"  {name}: {value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found once in {source}")
    target.write_text(text)


def check(name, source, deadlock, overrides, work, threads, timeout):
    model = work / f"{name}.m"
    write_model(source, overrides, model)
    generated = work / f"{name}.c"
    binary = work / name
    log = work / f"{name}.log"
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", deadlock,
                    "--pack-state", "off", "--output", str(generated), str(model)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(generated), "-lpthread"], check=True)
    try:
        run = subprocess.run([str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             timeout=timeout, text=True)
        output = run.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        return "timeout", "", ""
    log.write_text(output)
    states = re.search(r"(\d+) states, \d+ rules fired in (\d+)s", output)
    size = f"{states.group(1)} states, {states.group(2)} s" if states else ""
    if "No error found" in output:
        return "pass", size, ""
    found = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", output)
    message = found.group(1).strip() if found else "error"
    rules = re.findall(r'^Rule "([^"]+)"(.*) fired\.', output, flags=re.M)
    trace = "; ".join((rule + arguments).strip() for rule, arguments in rules)
    return "fail", size, f"{message}\n    {trace}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--variants", action="store_true")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    wrong = 0
    if arguments.variants:
        jobs = [(f"broken-{name}", size, overrides, "fail") for name, size, overrides in VARIANTS]
    else:
        jobs = [(size, size, {}, "pass") for size in SIZES]
    for name, size, overrides, expected in jobs:
        if arguments.only and name not in arguments.only and name.removeprefix("broken-") not in arguments.only:
            continue
        source, deadlock, constants = SIZES[size]
        result, states, detail = check(name, source, deadlock, {**constants, **overrides}, work,
                                       arguments.threads, arguments.timeout)
        verdict = "ok" if result == expected else "WRONG"
        if result != expected:
            wrong += 1
        print(f"{name:32} {size:32} {result:8} {verdict:6} {states}", flush=True)
        if detail:
            print(f"    {detail}", flush=True)
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
