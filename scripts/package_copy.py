#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("copy")
    parser.add_argument("setting", help="NAME=VALUE of one localparam")
    options = parser.parse_args()

    name, _, value = options.setting.partition("=")
    if not name or not re.fullmatch(r"-?\d+", value):
        print("FAIL: %s is not NAME=INTEGER" % options.setting)
        return 2
    if not os.path.isfile(options.package):
        print("FAIL: missing file %s" % options.package)
        return 2
    with open(options.package) as handle:
        text = handle.read()

    # Exactly one declaration must change, or the copy would not be the design that was asked for.
    pattern = re.compile(r"^(\s*localparam\s+int\s+%s\s*=\s*)([^;]+)(;)" % re.escape(name), re.MULTILINE)
    matches = pattern.findall(text)
    if len(matches) != 1:
        print("FAIL: %d declarations of localparam int %s in %s" % (len(matches), name, options.package))
        return 2
    old = matches[0][1].strip()
    text = pattern.sub(lambda match: match.group(1) + value + match.group(3), text)

    os.makedirs(os.path.dirname(os.path.abspath(options.copy)), exist_ok=True)
    with open(options.copy, "w") as handle:
        handle.write(text)
    print("%s: %s = %s (was %s)" % (options.copy, name, value, old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
