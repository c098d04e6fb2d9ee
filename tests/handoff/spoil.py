import re
import sys


def lef_pin(text):
    # the first signal pin goes
    match = re.search(r"^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?^  END \1\n", text, re.M | re.S)
    return text[:match.start()] + text[match.end():]


def lib_arc(text):
    # rx_valid's setup to core_clk grows by 50 ps
    start = text.index('pin("rx_valid")')
    setup = text.index("timing_type : setup_rising;", start)
    end = text.index("}\n      }", setup)
    arc = re.sub(r'values\("([-0-9.]+)"\)', lambda m: 'values("%.5f")' % (float(m.group(1)) + 50.0), text[setup:end])
    return text[:setup] + arc + text[end:]


def sdc_port(text):
    return text.replace("rx_valid", "rx_vaild", 1)


def netlist_instance(text):
    match = re.search(r"^ BUFx2_ASAP7_75t_R \S+ \(.*?\);\n", text, re.M | re.S)
    return text[:match.start()] + text[match.end():]


def netlist_supply(text):
    return text.replace(".VDD(VDD)", ".VDD(VSS)", 1)


def spef_net(text):
    match = re.search(r"^\*D_NET .*?^\*END\n", text, re.M | re.S)
    return text[:match.start()] + text[match.end():]


def pin_order_swap(text):
    # the first two ports of the west edge change places
    lines = text.split("\n")
    rows = [index for index, line in enumerate(lines) if line.startswith("west ")][:2]
    first, second = (lines[index].split() for index in rows)
    first[2], second[2] = second[2], first[2]
    lines[rows[0]], lines[rows[1]] = " ".join(first), " ".join(second)
    return "\n".join(lines)


def gds_macro(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("whitecap_cce")
    for instance in top.each_inst():
        if instance.cell.name == "fakeram_256x128":
            instance.delete()
            break
    layout.write(target)


kind, source, target = sys.argv[1:4]
if kind == "gds-macro":
    gds_macro(source, target)
else:
    spoil = {"lef-pin": lef_pin, "lib-arc": lib_arc, "sdc-port": sdc_port, "netlist-instance": netlist_instance,
             "netlist-supply": netlist_supply, "spef-net": spef_net, "pin-order-swap": pin_order_swap}[kind]
    text = open(source).read()
    spoiled = spoil(text)
    if spoiled == text:
        sys.exit(f"spoil: {kind} changed nothing in {source}")
    open(target, "w").write(spoiled)
print(f"spoil: {kind} written to {target}")
