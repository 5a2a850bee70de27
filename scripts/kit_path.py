# Kit path

import os
from pathlib import Path


def flow_home(caller):
    """The flow's install folder from FLOW_HOME, or stop the caller"""
    home = os.environ.get("FLOW_HOME", "")
    if not home:
        stop(caller, "FLOW_HOME is not set (the flow's install folder, which holds platforms/asap7)")
    if not (Path(home) / "platforms" / "asap7").is_dir():
        stop(caller, f"FLOW_HOME is {home}, which has no platforms/asap7 folder")
    return Path(home)


def platform(caller):
    """The kit's platform folder under FLOW_HOME, or stop the caller"""
    return flow_home(caller) / "platforms" / "asap7"


# Leave through os._exit, because sys.exit inside openroad's Python prints a traceback
def stop(caller, message):
    print(f"{caller}: FAIL, {message}", flush=True)
    os._exit(1)
