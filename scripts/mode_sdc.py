"""Print the SDC files of one mode of a sign-off configuration.

Usage: python3 scripts/mode_sdc.py CONFIG MODE

The hand-off constraints of a mode are written from the same SDC files as
that mode of the sign-off configuration. Each file is printed as a path
relative to the project, in the configuration's order. A configuration that
does not read, a missing or repeated mode, an empty list or a missing file
stops with exit status 1.
"""

import os
import sys
import tomllib


def fail(message):
    print("mode_sdc: FAIL, %s" % message, file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: mode_sdc.py CONFIG MODE")
    config, mode = sys.argv[1:]
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("%s does not read: %s" % (config, error))
    modes = [entry for entry in settings.get("mode", []) if entry.get("name") == mode]
    if len(modes) != 1:
        fail("%s names mode %s %d times" % (config, mode, len(modes)))
    files = modes[0].get("sdc")
    if not isinstance(files, list) or not files or not all(isinstance(name, str) for name in files):
        fail("mode %s of %s has no list of SDC files" % (mode, config))
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for name in files:
        if not os.path.isfile(os.path.join(project, name)):
            fail("%s, an SDC file of mode %s, is missing" % (name, mode))
    print(" ".join(files))


if __name__ == "__main__":
    main()
