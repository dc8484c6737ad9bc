#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abc_reuse.py: run ABC once for each distinct network
# ----------------------------------------------------------------------

import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ABC = "yosys-abc"


# Yosys calls this in place of yosys-abc (abc -exe). ABC's result depends
# only on its script and the files that the script reads, so the key
# covers all of them with the job's folder name left out.
def job_key(script_path: Path) -> str:
    folder = str(script_path.parent)
    script = script_path.read_text()
    digest = hashlib.sha256()
    digest.update(script.replace(folder, "<job>").encode())
    read_files = []
    for line in script.splitlines():
        words = line.split()
        if not words or words[0] not in ("read_blif", "read_scl", "read_lib", "read_constr", "source"):
            continue
        quoted = re.findall(r'"([^"]+)"', line)
        read_files += quoted or [words[-1].rstrip(";")]
    if not read_files:
        raise SystemExit(f"abc_reuse: no input file found in {script_path}")
    for name in read_files:
        digest.update(name.replace(folder, "<job>").encode())
        content = Path(name).read_bytes()
        # The network's comments give each signal's Yosys name, which ABC
        # does not read and which differs from one multiplier to the next
        if name.endswith(".blif"):
            content = b"".join(line for line in content.splitlines(keepends=True)
                               if not line.startswith(b"#"))
        digest.update(content)
    return digest.hexdigest()


def main() -> int:
    # Other calls, such as the conversion of the Liberty files, pass through
    if len(sys.argv) != 4 or sys.argv[1:3] != ["-s", "-f"]:
        os.execvp(ABC, [ABC] + sys.argv[1:])
    script_path = Path(sys.argv[3])
    store = Path(os.environ["ABC_REUSE_DIR"])
    key = job_key(script_path)
    kept_netlist = store / f"{key}.blif"
    kept_log = store / f"{key}.log"
    output = script_path.parent / "output.blif"

    if kept_netlist.exists() and kept_log.exists():
        sys.stdout.buffer.write(kept_log.read_bytes())
        print(f"abc_reuse: result of job {key[:12]} reused", flush=True)
        shutil.copyfile(kept_netlist, output)
        return 0

    run = subprocess.run([ABC, "-s", "-f", str(script_path)], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT)
    sys.stdout.buffer.write(run.stdout)
    sys.stdout.flush()
    if run.returncode != 0 or not output.exists():
        return run.returncode or 1
    store.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(output, kept_netlist)
    kept_log.write_bytes(run.stdout)
    print(f"abc_reuse: result of job {key[:12]} kept", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
