import re
import sys


def drop_port(text, top, port):
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    text = text[: header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;")
    text, count = declaration.subn(rf"wire\1{port};", text, count=1)
    if count != 1:
        sys.exit(f"{top} declares no output {port}")
    return text


def main():
    top, port, source, target = sys.argv[1:5]
    with open(source) as netlist:
        text = drop_port(netlist.read(), top, port)
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
