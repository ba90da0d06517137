#!/usr/bin/env python3
"""Run a detailed route stage, and run it again where the router stops on a pin
without access point (DRT-1231).

A detailed route that resumes from a saved route, as the top's second session does,
can stop with DRT-1231 on a pin whose access points the saved wires cover. On the
tile, after a first session of one round, it stopped so on one register's D pin. The
stop leaves nothing usable in that session, so each retry is a new process: the nets
of every pin that stopped the router so far lose their wires (flow/open_pins.tcl, from
the stage's own input), and the route starts again from that copy.

Any other failure, a pin that stops the router a second time, or more stops than
--tries, fails the stage. The route command comes after '--' and reads its input stage
from DROUTE_IN.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ACCESS_STOP = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def run_logged(command, env, log_path):
    """Run command, copying its output to the terminal and to log_path."""
    with log_path.open("w") as log:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, bufsize=1)
        # Each line is written through at once, so that a route's progress can be read
        # while it runs (rounds take over an hour on the top)
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(line)
            log.flush()
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="level's build folder")
    parser.add_argument("--input", required=True, help="stage that the route starts from")
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("--tries", type=int, default=4)
    parser.add_argument("--open-command", required=True,
                        help="command that opens the listed pins' nets (flow/open_pins.tcl)")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("droute_resume: no route command")

    pins_file = args.build / f"{args.input}_open_pins.txt"
    pins = []
    stage_in = args.input
    for attempt in range(1, args.tries + 1):
        env = dict(os.environ, DROUTE_IN=stage_in)
        rc = run_logged(command, env, args.log)
        if rc == 0:
            print(f"droute_resume: routed from {stage_in} in try {attempt}"
                  + (f", with {len(pins)} nets opened: {' '.join(pins)}" if pins else ""))
            return 0
        stops = ACCESS_STOP.findall(args.log.read_text(errors="replace"))
        if not stops:
            sys.exit(f"droute_resume: route failed (exit {rc}) without DRT-1231; see {args.log}")
        pin = stops[-1]
        if pin in pins:
            sys.exit(f"droute_resume: {pin} stopped the router again with its net opened")
        pins.append(pin)
        args.log.rename(args.log.with_suffix(f".try{attempt}.log"))
        pins_file.write_text("".join(p + "\n" for p in pins))
        print(f"droute_resume: try {attempt} stopped with DRT-1231 on {pin}; "
              f"opening {len(pins)} nets and starting again")
        stage_in = f"{args.input}_open"
        open_env = dict(os.environ, OPEN_PINS_IN=args.input, OPEN_PINS_OUT=stage_in,
                        OPEN_PINS_FILE=str(pins_file))
        open_log = args.build / f"{stage_in}.log"
        if run_logged(args.open_command.split(), open_env, open_log) != 0:
            sys.exit(f"droute_resume: opening the nets failed; see {open_log}")
    sys.exit(f"droute_resume: still stopping with DRT-1231 after {args.tries} tries")


if __name__ == "__main__":
    sys.exit(main())
