#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

SDC_COMMANDS = [
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_propagated_clock", "set_timing_derate", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_input_transition", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
]

# collections are lists whose first word names their kind
RECORDER = r"""
proc ::view::record {command arguments} {
    set frame [info frame -2]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::view::calls [list $file $line $command $arguments]
}

proc ::view::match {patterns names} {
    set found {}
    foreach pattern $patterns {
        set hits 0
        foreach name $names {
            if {[::view::glob $pattern $name]} { lappend found $name; incr hits }
        }
        if {!$hits} { error "no port matches $pattern" }
    }
    return $found
}

# SDC patterns know only * and ?, so brackets are literal
proc ::view::glob {pattern name} {
    string match [string map {\[ \\\[ \] \\\]} $pattern] $name
}

proc get_ports {args} {
    set direction ""
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
            incr i
            if {![regexp {^\s*direction\s*==\s*(input|output)\s*$} [lindex $args $i] -> direction]} {
                error "unsupported filter [lindex $args $i]"
            }
        } elseif {$word ne "-quiet"} {
            lappend patterns {*}$word
        }
    }
    set found [::view::match $patterns [concat $::view::inputs $::view::outputs]]
    if {$direction ne ""} {
        set found [lmap port $found { if {$port ni [set ::view::${direction}s]} continue; set port }]
    }
    list @ports {*}[lsort -unique $found]
}

proc all_inputs {args} {
    if {$args eq "-no_clocks"} { return [list @ports {*}[lsort [::view::without_clocks $::view::inputs]]] }
    list @ports {*}[lsort $::view::inputs]
}
proc all_outputs {} { list @ports {*}[lsort $::view::outputs] }
proc all_clocks {} { list @clocks {*}$::view::clocks }
proc get_clocks {args} {
    set found {}
    foreach pattern [concat {*}$args] {
        foreach clock $::view::clocks { if {[string match $pattern $clock]} { lappend found $clock } }
    }
    list @clocks {*}$found
}
proc get_lib_cells {patterns} { list @lib_cells {*}$patterns }
proc get_pins {patterns} { list @pins {*}$patterns }

proc ::view::without_clocks {ports} {
    set sources {}
    foreach {name port} $::view::clock_ports { lappend sources $port }
    lmap port $ports { if {$port in $sources} continue; set port }
}

# the sign-off command's procedures, answered from the reference pins that the layout session found
proc at_mean_arrival {clock} {
    if {![dict exists $::view::reference $clock]} { error "no reference pin given for $clock" }
    list -clock $clock -reference_pin [list @pins [dict get $::view::reference $clock]]
}
proc mean_clock_arrival {args} { error "mean_clock_arrival has no literal form: use at_mean_arrival" }

rename source ::view::source
proc source {file} {
    if {[file normalize [file dirname $file]] ne $::view::folder} {
        lappend ::view::skipped $file
        return
    }
    uplevel #0 [list ::view::source $file]
}

proc create_clock {args} {
    ::view::record create_clock $args
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    lappend ::view::clocks $name
    lappend ::view::clock_ports $name [lrange [lindex $args end] 1 end]
}
"""


def read_ports(netlist, top):
    """Names of the top module's ports by direction, each bus bit by bit, and the width of each bus."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"write_views_sdc: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = {"input": [], "output": []}
    buses = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[start.end():end], re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                buses[name] = high - low + 1
                ports[direction] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[direction].append(name)
    return ports, buses


def port_patterns(names, buses):
    """Port names with each whole bus as NAME[*], in a stable order."""
    bits = {}
    scalars = []
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found and found.group(1) in buses:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            scalars.append(name)
    patterns = list(scalars)
    for bus, indices in bits.items():
        if len(set(indices)) == buses[bus]:
            patterns.append(f"{bus}[*]")
        else:
            patterns += [f"{bus}[{index}]" for index in sorted(set(indices))]
    return sorted(patterns, key=lambda pattern: re.sub(r"\[(\d+)\]", lambda m: "[%05d]" % int(m.group(1)), pattern))


def braced(words):
    return "{" + " ".join(words) + "}"


def format_argument(tcl, word, buses):
    items = tcl.splitlist(word)
    kind = items[0] if items else ""
    if kind == "@ports":
        return "[get_ports %s]" % braced(port_patterns(items[1:], buses))
    if kind == "@clocks":
        return "[get_clocks %s]" % braced(items[1:])
    if kind == "@pins":
        return "[get_pins %s]" % braced(items[1:])
    if kind == "@lib_cells":
        return "[get_lib_cells %s]" % braced(items[1:])
    if re.fullmatch(r"[-\w.]+", word):
        return word
    return braced([word])


def wrap(words, width=110):
    """One command over as many lines as it needs, continued with backslashes."""
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line + " \\")
            line = "    " + word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def long_port_list(text, width=110):
    """Breaks a long [get_ports {...}] between names."""
    found = re.search(r"\[get_ports \{([^}]*)\}\]", text)
    if not found or len(text) <= width:
        return [text]
    names = found.group(1).split()
    names[0] = text[:found.start()] + "[get_ports {" + names[0]
    names[-1] = names[-1] + "}]" + text[found.end():]
    return names


def comments_above(lines, line_number):
    """The comment lines of the paragraph that holds a line, up to that line, as (number, text)."""
    first = line_number
    while first > 1 and lines[first - 2].strip():
        first -= 1
    return [(number, lines[number - 1].strip()) for number in range(first, line_number)
            if lines[number - 1].lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(
        description="a mode's constraints as one SDC that stands alone, with values, ports and reference pins written out")
    parser.add_argument("--sdc", required=True, help="the mode's SDC in constraints/")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--top", default="mqe")
    parser.add_argument("--references", metavar="FILE",
                        help="lines CLOCK=PIN, each the register clock pin nearest the mean arrival of CLOCK")
    parser.add_argument("--leave-out", action="append", default=[], metavar="COMMAND",
                        help="SDC command whose calls are left out")
    parser.add_argument("--note", action="append", default=[], help="line for the file's opening comment")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    ports, buses = read_ports(options.netlist, options.top)
    tkinter.wantobjects = False
    tcl = tkinter.Tcl()
    tcl.eval("namespace eval ::view {}")
    tcl.eval("set ::view::calls {}; set ::view::clocks {}; set ::view::clock_ports {}; set ::view::skipped {}")
    tcl.setvar("::view::inputs", tuple(ports["input"]))
    tcl.setvar("::view::outputs", tuple(ports["output"]))
    tcl.setvar("::view::folder", str(Path(options.sdc).resolve().parent))
    tcl.eval("set ::view::reference {}")
    lines = Path(options.references).read_text().split() if options.references else []
    for item in lines:
        clock, pin = item.split("=", 1)
        tcl.call("dict", "set", "::view::reference", clock, pin)
    tcl.eval(RECORDER)
    for command in SDC_COMMANDS:
        if command != "create_clock":
            tcl.eval("proc %s {args} { ::view::record %s $args }" % (command, command))
    # the layout is routed, so the constraints take the built tree
    tcl.eval("set ::clock_tree_built 1")
    try:
        tcl.eval("source {%s}" % Path(options.sdc).resolve())
    except tkinter.TclError as error:
        sys.exit(f"write_views_sdc: {options.sdc}: {error}")

    sources = {}
    emitted = set()
    body = []
    previous = None
    for call in tcl.splitlist(tcl.getvar("::view::calls")):
        file, line, command, arguments = tcl.splitlist(call)
        line = int(line)
        if command in options.leave_out:
            continue
        if file not in sources:
            sources[file] = Path(file).read_text().splitlines()
        notes = [(number, text) for number, text in comments_above(sources[file], line)
                 if (file, number) not in emitted]
        if previous and (notes or previous[0] != file or line - previous[1] > 1):
            body.append("")
        for number, text in notes:
            emitted.add((file, number))
            body.append(text)
        words = [command] + [format_argument(tcl, word, buses) for word in tcl.splitlist(arguments)]
        body.append(wrap([piece for word in words for piece in long_port_list(word)]))
        previous = (file, line)

    for file in tcl.splitlist(tcl.getvar("::view::skipped")):
        print(f"write_views_sdc: {file} is not sourced, and its procedures' results are written out")

    root = Path.cwd()
    source_name = Path(options.sdc).resolve()
    source_name = source_name.relative_to(root) if source_name.is_relative_to(root) else source_name
    head = [f"# Generated by scripts/write_views_sdc.py from {source_name}. Edit the constraints, not this file."]
    head += [f"# {note}" for note in options.note]
    head.append("# Times are in ps and capacitances in fF, the units of the kit's Liberty.")
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(head + [""] + body) + "\n")


if __name__ == "__main__":
    main()
