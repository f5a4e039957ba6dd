# Simulation steps for the test scripts

import os
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

KIT_CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


class CheckError(Exception):
    """A check that cannot run."""


def say(message):
    print(message, flush=True)


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} not found: {path}")
    return path


def command_template(variable):
    """Give the simulator command that the make include passes in."""
    template = os.environ.get(variable, "").strip()
    if not template:
        raise CheckError(f"{variable} is not set; run the check through make")
    for field in ("{files}", "{top}", "{seed}"):
        if field not in template:
            raise CheckError(f"{variable} lacks the field {field}")
    return template


def kit_cell_models():
    """Give the kit's Verilog cell models, or fail when the kit is missing."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    return [require_file(folder / name, "kit cell model") for name in KIT_CELL_FILES]


def macro_models(rtl_root):
    models = sorted(Path(rtl_root, "models").glob("*.sv"))
    if not models:
        raise CheckError(f"no macro models in {Path(rtl_root, 'models')}")
    return models


def write_file_list(path, sources, libraries=()):
    """Write a file list of the sources in order, then libraries whose modules are never tops."""
    lines = [str(require_file(source, "source")) for source in sources]
    lines += [f"-v {require_file(library, 'library')}" for library in libraries]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return Path(path)


def simulate(template, file_list, top, seed, log_path, timeout_s, marker, show):
    """Run one simulation, echo the lines that show() picks, and give its exit code and lines.

    Raises CheckError when the simulator cannot start or runs past the time-out.
    """
    command = template.format(files=shlex.quote(str(file_list)), top=top, seed=seed)
    say(f"running: {command}")
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors="replace",
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

        # Kill the whole run at the time-out, even when it prints nothing
        expired = threading.Event()

        def expire():
            expired.set()
            try:
                os.killpg(process.pid, 9)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout_s, expire)
        timer.start()

        # Log and echo the output
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if show(line):
                    say(line)
            code = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"simulation ran past {timeout_s} s; log in {log_path}")
    say(f"simulation ended with code {code} after {time.monotonic() - start:.1f} s; log in {log_path}")

    # Require the bench's closing line
    if not any(line.startswith(marker) for line in lines):
        tail = "\n".join(lines[-15:])
        raise CheckError(f"simulation ended without its closing line '{marker}':\n{tail}")
    return code, lines


def finish(passed, failed):
    say(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main_guard(body):
    """Run a check, and count a check that cannot run as one failure."""
    try:
        body()
    except CheckError as error:
        say(f"ERROR: {error}")
        finish(0, 1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"ERROR: {type(error).__name__}: {error}")
        finish(0, 1)
