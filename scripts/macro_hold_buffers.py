#!/usr/bin/env python3
"""Count the hold buffers that repair put on the macros' inputs.

Reads a layout's netlist and walks back from every signal input of every
macro instance through its chain of buffers, counting each buffer that
repair named hold* once. Prints the macro inputs, the inputs with at least
one hold buffer in their chain, and the buffers.
"""
import argparse
import re
import sys

MACROS = ("fakeram7_256x34", "fakeregfile_32x46", "fakeregfile_128x64")
CLOCKS = {"clk", "rclk", "wclk"}


def instances(text):
    # "MASTER NAME ( .PIN(NET), ... );" with escaped names ending in a space
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        yield master, name.strip(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    driver = {}
    buffers = {}
    macro_inputs = []
    for master, name, pins in instances(text):
        if master in MACROS:
            for pin, nets in pins.items():
                if not pin.endswith("_in") or pin in CLOCKS:
                    continue
                for net in nets.strip("{} \n").split(","):
                    net = net.strip()
                    if net and "'" not in net:
                        macro_inputs.append(net)
            continue
        if "Y" in pins:
            driver[pins["Y"]] = name
            if master.startswith(("BUF", "HB")) and "A" in pins:
                buffers[name] = pins["A"]
    if not macro_inputs:
        sys.exit("no macro input found in %s" % arguments.netlist)
    counted = set()
    buffered = 0
    for net in macro_inputs:
        seen = False
        while net in driver and driver[net] in buffers:
            if driver[net].startswith("hold"):
                counted.add(driver[net])
                seen = True
            net = buffers[driver[net]]
        buffered += seen
    print("macro inputs %d, with hold buffers %d, hold buffers %d" % (len(macro_inputs), buffered, len(counted)))


if __name__ == "__main__":
    main()
