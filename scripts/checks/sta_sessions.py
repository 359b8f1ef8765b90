"""Runs one sta session a corner and mode, with the level's inputs taken from the environment."""
import os
import subprocess
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]


def run_session(script, level, mode, corner, sdc, output, timeout=7200, extra_sdc=None):
    """Runs the script on the level at one corner in one mode, with an extra SDC read after the level's if one is
    given; raises when it can't run."""
    liberty = os.environ.get(f"CHECK_LIBERTY_{corner}", "")
    spef = os.environ.get(f"CHECK_SPEF_{corner}", "")
    netlists = os.environ.get("CHECK_NETLISTS", "")
    for name, value in (("liberty", liberty), ("parasitics", spef), ("netlists", netlists)):
        if not value.split():
            raise RuntimeError(f"no {name} given for {level} at {corner}")
    missing = [path.split("=")[-1] for path in (liberty + " " + spef + " " + netlists).split()
               if not Path(path.split("=")[-1]).is_file()]
    sdcs = [str(sdc)] + ([str(extra_sdc)] if extra_sdc else [])
    missing += [path for path in sdcs if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_LIBERTY=liberty,
                       CHECK_SPEF=spef, CHECK_SDC=str(sdc), CHECK_SDC_EXTRA=str(extra_sdc or ""),
                       CHECK_OUTPUT=str(output))
    log = output.with_suffix(".log")
    with open(log, "w") as handle:
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"sta took over {timeout} s, see {log}")
    if run.returncode != 0 or not output.is_file():
        tail = [line for line in log.read_text().splitlines() if "Warning" not in line][-2:]
        raise RuntimeError(f"sta stopped with code {run.returncode} ({' '.join(tail)}), see {log}")
    return output
