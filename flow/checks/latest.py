"""Latest database of a level, written out as DEF for the checks that read DEF."""

import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build"))
OUTPUT = BUILD / "checks" / "defs"


class Failure(Exception):
    pass


def latest_def(level):
    """The stage of the level's latest database (final, else place) and a fresh DEF of it."""
    for stage in ("final", "place"):
        database = BUILD / level / f"{stage}.odb"
        if database.is_file():
            break
    else:
        raise Failure(f"{level}: neither final.odb nor place.odb in {BUILD / level}")
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")

    OUTPUT.mkdir(parents=True, exist_ok=True)
    layout = OUTPUT / f"{level}_{stage}.def"
    layout.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DATABASE=str(database), CHECK_DEF=str(layout))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                                 str(ROOT / "flow" / "checks" / "write_def.tcl")],
                                env=environment, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Failure(f"{level}: openroad timed out writing the DEF of {database.name}")
    if result.returncode != 0 or not layout.is_file():
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise Failure(f"{level}: openroad could not write the DEF of {database.name}: {lines[-1] if lines else ''}")
    return stage, layout
