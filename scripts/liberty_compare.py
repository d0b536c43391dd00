#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

TOP = "julgoldite_ddc"
CORNERS = ("ss", "ff")
MODES = ("func", "scan_shift")
TOLERANCE_PS = 2.0
SESSION_TIMEOUT = 3600

# one bit of each bus, bit 1 of the responses, whose bit 0 is constant: (port, clock, clock pin,
# direction, checks that have no path in the block)
AXIL_INPUTS = ("s_axil_awaddr[0]", "s_axil_awvalid", "s_axil_wdata[0]", "s_axil_wstrb[0]", "s_axil_wvalid",
               "s_axil_bready", "s_axil_araddr[0]", "s_axil_arvalid", "s_axil_rready")
AXIL_OUTPUTS = ("s_axil_awready", "s_axil_wready", "s_axil_bresp[1]", "s_axil_bvalid", "s_axil_arready",
                "s_axil_rdata[0]", "s_axil_rresp[1]", "s_axil_rvalid")
STREAM_OUTPUTS = ("m_axis_tdata[0]", "m_axis_tuser[0]", "m_axis_tvalid", "slot_strobe")
LANES = range(4)


def func_arcs():
    arcs = [(f"lane_data_{lane}[0]", f"lane_clk_{lane}", f"lane_clk_{lane}", "input", ()) for lane in LANES]
    arcs += [("sysref", "core_clk", "core_clk", "input", ()),
             ("sync_n", "core_clk", "core_clk", "output", ()),
             ("m_axis_tready", "core_clk", "core_clk", "input", ())]
    arcs += [(port, "core_clk", "core_clk", "output", ()) for port in STREAM_OUTPUTS]
    arcs += [(port, "ctrl_clk", "ctrl_clk", "input", ()) for port in AXIL_INPUTS]
    arcs += [(port, "ctrl_clk", "ctrl_clk", "output", ()) for port in AXIL_OUTPUTS]
    # the resets are released through synchronizers and have no hold check
    arcs += [("core_rst_n", "core_clk", "core_clk", "input", ("hold",)),
             ("ctrl_rst_n", "ctrl_clk", "ctrl_clk", "input", ("hold",))]
    for lane in LANES:
        arcs += [(f"lane_rst_n_{lane}", f"lane_clk_{lane}", f"lane_clk_{lane}", "input", ("hold",)),
                 (f"lane_rst_n_{lane}", "core_clk", "core_clk", "input", ("hold",))]
    arcs += [("scan_in[0]", "core_clk", "core_clk", "input", ()),
             ("scan_out[0]", "core_clk", "core_clk", "output", ())]
    return arcs


def scan_shift_arcs():
    clock = ("scan_clk", "core_clk")
    arcs = [(f"lane_data_{lane}[0]", *clock, "input", ()) for lane in LANES]
    arcs += [("sysref", *clock, "input", ()), ("sync_n", *clock, "output", ()), ("m_axis_tready", *clock, "input", ())]
    # the stream's data and the chains that start or end there have their registers behind clock gates
    arcs += [("m_axis_tdata[0]", *clock, "output", ()), ("m_axis_tuser[0]", *clock, "output", ()),
             ("m_axis_tvalid", *clock, "output", ()), ("slot_strobe", *clock, "output", ())]
    arcs += [(port, *clock, "input", ()) for port in AXIL_INPUTS]
    arcs += [(port, *clock, "output", ()) for port in AXIL_OUTPUTS]
    # shift holds every reset port deasserted by case analysis
    arcs += [(port, *clock, "input", ("setup", "hold")) for port in ("core_rst_n", "ctrl_rst_n", "lane_rst_n_0")]
    arcs += [("scan_in[0]", *clock, "input", ()), ("scan_in[5]", *clock, "input", ()),
             ("scan_out[0]", *clock, "output", ()), ("scan_out[1]", *clock, "output", ())]
    # the clock gates' SE pins are left free in shift, which gives scan_en a clock gating check
    arcs += [("scan_en", *clock, "input", ())]
    return arcs


ARCS = {"func": func_arcs(), "scan_shift": scan_shift_arcs()}
FIGURE_LINE = re.compile(r"^liberty_compare: figure (\S+) (ss|ff) (block|view|before) (\S+) (\S+) "
                         r"(setup|hold|late|early) (rise|fall) (-?\d+\.\d+|none)$")


def fail(message):
    print(f"liberty_compare: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{what} {path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest_checksums(path):
    text = open(path, encoding="utf-8").read()
    database = re.search(r"database\s+(\S+)\s+\(sha256\s+([0-9a-f]{64})\)", text)
    if not database:
        fail(f"{path} names no database checksum")
    files = {}
    name = None
    for line in text.splitlines():
        if re.fullmatch(r"\S+", line):
            name = line
        else:
            match = re.fullmatch(r"\s+sha256 ([0-9a-f]{64})", line)
            if match and name:
                files[name] = match.group(1)
    return database.group(2), files


def commit(repository):
    try:
        head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", repository, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the commit of {repository} cannot be read: {error}")
    if changes:
        return f"{head}, with local changes to {', '.join(line[3:] for line in changes)}"
    return head


def session(command, script, variables, log_path):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **variables},
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired as expired:
            log.write(expired.stdout or "")
            fail(f"{log_path}: no result after {SESSION_TIMEOUT} s")
        except OSError as error:
            fail(f"{command} cannot run: {error}")
        log.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:].rstrip("\n") + "\n")
        fail(f"{log_path}: the session ended with status {result.returncode}")
    return result.stdout, time.monotonic() - started


def read_figures(output, log_path, mode, corner, side, figures):
    expected = set()
    for port, clock, _, direction, _ in ARCS[mode]:
        for check in (("setup", "hold") if direction == "input" else ("late", "early")):
            for rise_fall in ("rise", "fall"):
                expected.add((mode, corner, side, port, clock, check, rise_fall))
    for line in output.splitlines():
        if not line.startswith("liberty_compare: figure"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            fail(f"{log_path}: unparsed figure line: {line}")
        key = match.groups()[:7]
        if key not in expected or key in figures:
            fail(f"{log_path}: unexpected or repeated figure: {line}")
        figures[key] = None if match.group(8) == "none" else float(match.group(8))
    missing = sorted(expected - set(figures))
    if missing:
        fail(f"{log_path}: no figure for {' '.join(missing[0])}")


def worst(check, values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if check == "early" else max(values)


def judge(figures, modes):
    """Every rise and fall figure of the view within the tolerance of the block's, and no figure on
    one side alone. Returns the faults and the largest difference."""
    faults = []
    largest = (0.0, None)
    for mode, corner in modes:
        for port, clock, _, direction, untimed in ARCS[mode]:
            for check in (("setup", "hold") if direction == "input" else ("late", "early")):
                block_values = []
                for rise_fall in ("rise", "fall"):
                    block = figures[(mode, corner, "block", port, clock, check, rise_fall)]
                    view = figures[(mode, corner, "view", port, clock, check, rise_fall)]
                    block_values.append(block)
                    name = f"{mode} {corner.upper()} {port} {clock} {check} {rise_fall}"
                    if (block is None) != (view is None):
                        faults.append(f"{name}: block {block}, view {view}")
                    elif block is not None:
                        difference = view - block
                        if abs(difference) > abs(largest[0]):
                            largest = (difference, name)
                        if abs(difference) > TOLERANCE_PS:
                            faults.append(f"{name}: view {view:.2f} ps, block {block:.2f} ps, {difference:+.2f} ps")
                timed = any(value is not None for value in block_values)
                if timed == (check in untimed):
                    faults.append(f"{mode} {corner.upper()} {port} {clock} {check}: the block "
                                  f"{'times' if timed else 'does not time'} it")
    return faults, largest


def table(figures, modes, before):
    corners = [corner for corner in CORNERS if any(corner == view[1] for view in modes)]
    headings = ["Mode", "Port", "Clock", "Check"]
    for corner in corners:
        headings += [f"{corner.upper()} block"]
        headings += [f"{corner.upper()} 1.0 less block"] if before else []
        headings += [f"{corner.upper()} view less block"]
    text = lambda value: "none" if value is None else f"{value:,.2f}"
    difference = lambda value, block: "" if value is None or block is None else f"{value - block:+,.2f}"
    rows = []
    for mode in MODES:
        if not any(mode == view[0] for view in modes):
            continue
        for port, clock, _, direction, _ in ARCS[mode]:
            for check in (("setup", "hold") if direction == "input" else ("late", "early")):
                row = [mode, port, clock, check]
                for corner in corners:
                    values = {}
                    for side in ("block", "view", "before"):
                        key = (mode, corner, side, port, clock, check)
                        values[side] = worst(check, [figures.get(key + (rise_fall,)) for rise_fall in ("rise", "fall")])
                    row += [text(values["block"])]
                    if before:
                        row += [difference(values["before"], values["block"]) if (mode, corner) in before else "-"]
                    row += [difference(values["view"], values["block"])]
                rows.append(row)
    widths = [max([len(heading)] + [len(row[column]) for row in rows]) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def replacements(values, option, names=None):
    names = names or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    files = {}
    for value in values:
        view, _, path = value.partition("=")
        if view not in names or not path:
            fail(f"{option} {value} is not {'MODE' if names == MODES else 'MODE_CORNER'}=FILE")
        files[view] = os.path.abspath(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Port arcs of the timing views against the block's own timing")
    parser.add_argument("output", help="table file")
    parser.add_argument("--work", required=True, help="folder for the wrapper netlists and session logs")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 2")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit -threads 2")
    parser.add_argument("--early", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a library of the manifest to read as the early view")
    parser.add_argument("--late", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a library of the manifest to read as the late view")
    parser.add_argument("--before", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a view of release 1.0, one library for both analyses, for a column of its own")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints to read in place of the mode's model constraints")
    parser.add_argument("--only", action="append", default=[], metavar="MODE_CORNER",
                        help="compare only this view")
    arguments = parser.parse_args()

    build = os.path.abspath(environment("FLOW_BUILD"))
    flow = os.path.abspath(environment("FLOW_DIR"))
    script = readable(os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_compare.tcl"), "script")
    repository = os.path.dirname(os.path.dirname(script))
    sdcs = {mode: readable(os.path.join(repository, "constraints", f"{mode}.sdc"), "constraints") for mode in MODES}
    view_sdc = readable(os.path.join(repository, "flow", "view_sdc.tcl"), "script")
    replaced = replacements(arguments.sdc, "--sdc", MODES)
    views = os.path.join(build, "views")
    database = readable(os.path.join(build, "final", f"{TOP}.odb"), "database")
    manifest = readable(os.path.join(views, "MANIFEST.txt"), "views manifest")
    spefs = {corner: readable(os.path.join(views, f"{TOP}_{corner}.spef"), f"{corner.upper()} SPEF")
             for corner in CORNERS}
    modes = [(mode, corner) for mode in MODES for corner in CORNERS]
    for view in arguments.only:
        if view not in [f"{mode}_{corner}" for mode, corner in modes]:
            fail(f"--only {view} is not MODE_CORNER")
    if arguments.only:
        modes = [(mode, corner) for mode, corner in modes if f"{mode}_{corner}" in arguments.only]
    libraries = {}
    for side in ("early", "late"):
        files = replacements(getattr(arguments, side), f"--{side}")
        for mode, corner in modes:
            path = files.get(f"{mode}_{corner}", os.path.join(views, f"{TOP}_{mode}_{corner}_{side}.lib"))
            libraries[(mode, corner, side)] = readable(path, f"{side} view of {mode} at {corner.upper()}")
    before = {tuple(view.rsplit("_", 1)): path for view, path in replacements(arguments.before, "--before").items()}
    for (mode, corner), path in before.items():
        readable(path, f"release 1.0 view of {mode} at {corner.upper()}")

    # every file read but release 1.0's views must be the one that make views recorded for this database
    database_checksum, checksums = manifest_checksums(manifest)
    if sha256(database) != database_checksum:
        fail(f"{database} is not the database that {manifest} was made from")
    for path in list(spefs.values()) + list(libraries.values()):
        name = os.path.basename(path)
        if os.path.dirname(path) != views or checksums.get(name) != sha256(path):
            fail(f"{path} is not the {name} of {manifest}")
    revision = commit(repository)

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    # both sides read the views' own model constraints, in which scan_en is held at its loads other
    # than the clock gates, so that the block also times the registers behind the gates in shift
    models = {}
    for mode in MODES:
        if mode in replaced:
            models[mode] = readable(replaced[mode], f"{mode} constraints")
            continue
        models[mode] = os.path.join(work, f"{mode}.model.sdc")
        result = subprocess.run(["tclsh", view_sdc, "model", sdcs[mode], models[mode]],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(models[mode]):
            fail(f"view_sdc.tcl cannot write the {mode} model constraints: {result.stderr.strip()}")

    # the views first, since they take seconds and the block takes minutes
    figures = {}
    sides = [("view", arguments.sta), ("before", arguments.sta), ("block", arguments.openroad)]
    for side, command in sides:
        for mode, corner in modes:
            if side == "before" and (mode, corner) not in before:
                continue
            variables = {"FLOW_DIR": flow, "COMPARE_WORK": work, "COMPARE_SIDE": side, "COMPARE_MODE": mode,
                         "COMPARE_CORNER": corner, "COMPARE_SDC": models[mode],
                         "COMPARE_ARCS": ";".join(" ".join(arc[:4]) for arc in ARCS[mode])}
            if side == "view":
                variables.update(COMPARE_EARLY=libraries[(mode, corner, "early")],
                                 COMPARE_LATE=libraries[(mode, corner, "late")])
            elif side == "before":
                variables["COMPARE_BEFORE"] = before[(mode, corner)]
            else:
                variables.update(COMPARE_DB=database, COMPARE_SPEF=spefs[corner])
            log_path = os.path.join(work, f"{side}_{mode}_{corner}.log")
            output, seconds = session(command, script, variables, log_path)
            read_figures(output, log_path, mode, corner, side, figures)
            print(f"liberty_compare: {mode} {corner.upper()} {side} timed in {seconds:.0f} s")

    faults, largest = judge(figures, modes)
    real = os.path.realpath
    lines = [
        "Port arcs of the timing views against the block's own timing with OCV, in ps",
        "",
        f"database     {real(database)}",
    ]
    for mode in MODES:
        source = "" if mode in replaced else f", the model of {real(sdcs[mode])}"
        lines.append(f"{mode} constraints  {real(models[mode])}{source}")
    for corner in CORNERS:
        lines.append(f"{corner.upper()} SPEF      {real(spefs[corner])}")
    for mode, corner in modes:
        for side in ("early", "late"):
            lines.append(f"{mode} {corner.upper()} {side} view  {real(libraries[(mode, corner, side)])}")
        if (mode, corner) in before:
            lines.append(f"{mode} {corner.upper()} release 1.0 view  {real(before[(mode, corner)])}"
                         f" (sha256 {sha256(before[(mode, corner)])})")
    lines += [f"commit       {revision}", ""] + table(figures, modes, before)
    if largest[1]:
        lines += ["", f"largest difference of a rise or fall figure: {largest[0]:+.2f} ps ({largest[1]})"]
    lines += [f"{len(faults)} figures beyond {TOLERANCE_PS} ps or on one side alone"] + faults
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as file:
        file.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    print(text, end="")
    if faults:
        fail(f"{len(faults)} figures of the views differ from the block's, see {arguments.output}")


if __name__ == "__main__":
    main()
