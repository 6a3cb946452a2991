import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
from netlist import BUFFER, FLOP, Design, NetlistError, trace_chains  # noqa: E402
from scan_sim import CELL_MODELS, SRAM_MODELS  # noqa: E402


def tie_pin(text, cell, pin, value):
    """the one instance statement of cell, with pin tied to a constant"""
    # a writer may escape a name that needs no escape
    name = "(?:" + re.escape(cell) + "|" + re.escape("\\" + cell + " ") + ")"
    header = re.compile(r"^\s*sg13g2_\w+\s+" + name + r"\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} instances named {cell}")
    end = text.index(";", matches[0].end())
    statement = text[matches[0].start():end]
    connection = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)")
    if len(connection.findall(statement)) != 1:
        raise NetlistError(f"{cell} has no single {pin} connection")
    statement = connection.sub(f".{pin}({value})", statement)
    return text[:matches[0].start()] + statement + text[end:]


def register_behind(design, port):
    """the register that drives a port, through buffers"""
    loads, drivers = design.connections()
    net = design.ports[port][1]
    while True:
        driving = drivers.get(net, [])
        if len(driving) != 1:
            raise NetlistError(f"{len(driving)} drivers on the net of {port[0]}")
        path, master, pins = design.cells[driving[0][0]]
        if FLOP.match(master):
            return path
        if not BUFFER.match(master):
            raise NetlistError(f"{port[0]} is driven by {master} {path}, not by a register")
        net = pins["A"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["chain-cut", "scan-enable", "reset"])
    parser.add_argument("--top", default="fss_head")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="lnk_valid")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    options = parser.parse_args()

    text = pathlib.Path(options.netlist).read_text()
    design = Design([options.netlist], options.top, CELL_MODELS[:1] + SRAM_MODELS)
    if options.fault == "reset":
        cell = register_behind(design, (options.port, None))
        text = tie_pin(text, cell, "RESET_B", "1'b1")
        print(f"{cell}: reset removed, RESET_B tied high")
    else:
        chains, registers = trace_chains(design, len(design.top.bits("scan_in")))
        masters = {path: master for path, master, pins in design.cells}
        members = [path for path in chains[options.chain]["members"] if FLOP.match(masters[path])]
        if chains[options.chain]["error"] or not members:
            raise NetlistError(f"chain {options.chain} does not trace whole before the fault")
        cell = members[len(members) // 2]
        if options.fault == "chain-cut":
            text = tie_pin(text, cell, "SCD", "1'b0")
            print(f"{cell}: chain {options.chain} cut at its scan input, SCD tied low")
        else:
            text = tie_pin(text, cell, "SCE", "1'b0")
            print(f"{cell}: on chain {options.chain}, SCE tied low")
    pathlib.Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.copy).write_text(text)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        sys.exit(f"plant_fault: {error}")
