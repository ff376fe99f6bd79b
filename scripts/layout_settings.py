"""Layout settings as make resolves them from a layout configuration."""

import os
import subprocess

SETTINGS_MAKEFILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_settings.mk")


# make reads the configuration itself: includes, ?= assignments, references, the
# environment and the variables of a calling make's command line (CORE_HEIGHT_UM=) all
# count as they do for the flow. A name that the configuration leaves undefined is absent.
def read_layout_settings(config, names):
    command = ["make", "--no-print-directory", "-s", "-f", SETTINGS_MAKEFILE,
               "SETTINGS_CONFIG=" + config, "SETTINGS_NAMES=" + " ".join(names), "layout-settings"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        error = result.stderr.strip().splitlines()
        raise ValueError("make cannot read %s: %s" % (config, error[-1] if error else "exit %d" % result.returncode))
    settings = {}
    for line in result.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals or name not in names:
            raise ValueError("line from make not read: %s" % line)
        settings[name] = value.strip()
    return settings
