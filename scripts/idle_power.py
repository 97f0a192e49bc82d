import re
import sys

# idle_power.py BUSY_LOG BUSY_STATUS IDLE_LOG IDLE_STATUS
busy_log, busy_status, idle_log, idle_status = sys.argv[1:5]


def window(name, log, status):
    try:
        with open(log, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError:
        return None, f"no log at {log}"
    results = [line for line in lines if line.startswith(f"power_{name} ")]
    if len(results) != 1:
        last = lines[-1] if lines else "an empty log"
        return None, f"{len(results)} result lines of the {name} window in {log}, last line: {last}"
    line = results[0]
    if not line.startswith(f"power_{name} PASS ") or status != "0":
        return None, line.partition(" FAIL ")[2] or f"the {name} window exited with status {status}: {line}"
    found = re.match(rf"power_{name} PASS ([0-9.]+) mW", line)
    if not found:
        return None, f"unreadable line: {line}"
    return float(found.group(1)), line.partition(" PASS ")[2]


busy, busy_text = window("busy", busy_log, busy_status)
idle, idle_text = window("idle", idle_log, idle_status)
if busy is None or idle is None or busy <= 0:
    print(f"idle_power FAIL full load: {busy_text}; idle: {idle_text}")
    sys.exit(1)

share = 100.0 * idle / busy
state = "PASS" if share <= 15.0 else "FAIL"
print(f"idle_power {state} {share:.1f}% of full load at TT (limit 15%), idle {idle:.3f} mW, full load {busy:.3f} mW "
      f"of standard cells, H-tree in, banks out")
sys.exit(0 if state == "PASS" else 1)
