import argparse
import re
import sys


def command_lines(lines, index):
    count = 1
    while lines[index + count - 1].rstrip("\n").endswith("\\") and index + count < len(lines):
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file, with the shared part inlined.")
    parser.add_argument("mode_sdc")
    parser.add_argument("common_sdc")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND",
                        help="leave out every use of this command from both files")
    args = parser.parse_args()

    with open(args.mode_sdc) as file:
        mode = file.readlines()
    with open(args.common_sdc) as file:
        common = file.readlines()

    # SHARED SECTION
    # The mode file finds the shared part by a path that holds only in the
    # project, so the section from its heading to the source command is
    # replaced by the shared file itself.
    sources = [i for i, line in enumerate(mode) if re.match(r"\s*source\s+\$shared\s*$", line)]
    headings = [i for i, line in enumerate(mode) if line.strip() == "# SHARED CONSTRAINTS"]
    if len(sources) != 1 or len(headings) != 1 or headings[0] > sources[0]:
        sys.exit(f"{args.mode_sdc}: expected one '# SHARED CONSTRAINTS' section ending in 'source $shared'")
    shared = list(common)
    if not shared[-1].endswith("\n"):
        shared[-1] += "\n"
    lines = mode[:headings[0]] + shared + mode[sources[0] + 1:]

    # DROPPED COMMANDS
    kept = []
    dropped = dict.fromkeys(args.drop, 0)
    index = 0
    while index < len(lines):
        span = command_lines(lines, index)
        words = lines[index].split()
        if words and words[0] in dropped:
            dropped[words[0]] += 1
        else:
            kept.extend(lines[index:index + span])
        index += span
    for command, count in dropped.items():
        print(f"{args.output}: left out {count} {command} command(s)")

    with open(args.output, "w") as file:
        file.writelines(kept)


if __name__ == "__main__":
    main()
