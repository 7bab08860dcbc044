#!/usr/bin/env python3
"""Lane activity table from the ACTIVITY lines of a workload run with tests/activity bound in."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Registers of each monitored group, as the netlist names them (unit, then the
# RTL name). A flop is matched by its name up to the first index.
GROUP_REGISTERS = {
    "transform.feed_samples": ["u_transform.u_feed_writer.samples"],
    "transform.read_words": ["u_transform.captured", "u_transform.read_a", "u_transform.read_b"],
    "transform.butterfly": ["u_transform.operand_top", "u_transform.operand_bottom", "u_transform.twiddle_raw",
                            "u_transform.operand_wc", "u_transform.operand_ws", "u_transform.u_butterfly."],
    "transform.result_words": ["u_transform.result_a", "u_transform.result_b", "u_transform.buf_wdata"],
    "transform.control": ["u_transform.running", "u_transform.stage", "u_transform.step",
                          "u_transform.twiddle_live", "u_transform.twiddle_rd", "u_transform.twiddle_step",
                          "u_transform.twiddle_addr", "u_transform.turn_", "u_transform.buf_rd_en",
                          "u_transform.buf_wr_en", "u_transform.buf_addr", "u_transform.xform_done",
                          "u_transform.u_feed_writer.armed", "u_transform.u_feed_writer.word_count",
                          "u_transform.u_feed_writer.transposed", "u_transform.u_feed_writer.writing",
                          "u_transform.u_feed_writer.line", "u_transform.u_feed_writer.group"],
    "transform.cycle_count": ["u_transform.cycle_count"],
    "transform.table_access": ["u_transform.access_", "u_transform.tw_ack", "u_transform.tw_rdata"],
    "rotator.stages": ["u_rotator.stage", "u_rotator.direction", "u_rotator.angle"],
    "rotator.output": ["u_rotator.valid_pipe", "u_rotator.out_valid", "u_rotator.out_data", "out_valid", "out_data"],
    "config.access": ["u_config.tw_write", "u_config.tw_addr", "u_config.tw_wdata", "u_config.coef_write",
                      "u_config.coef_addr", "u_config.coef_wdata", "u_config.coef_high_half",
                      "u_config.coef_staging"],
    "config.status": ["u_config.stat_flags", "u_config.xform_last", "u_config.xform_max", "u_config.tw_req",
                      "u_config.coef_req", "u_config.wait_twiddle", "u_config.wait_coef", "u_config.cfg_ack",
                      "u_config.cfg_rdata"],
    "config.ports": ["cfg_req_q", "cfg_write_q", "cfg_addr_q", "cfg_wdata_q", "cfg_ack", "cfg_rdata", "stat_flags"],
    "params.entry": ["u_buffers.entry_valid", "u_buffers.entry_data"],
    "params.pending": ["u_interpolator.u_pointer.pend_"],
    "params.symbol": ["u_interpolator.u_pointer.change", "u_interpolator.u_pointer.doppler"],
    "params.ports": ["prm_valid_q", "prm_data_q"],
    "buffers.roles": ["u_buffers.xf_role", "u_buffers.nxt_role", "u_buffers.cur_role", "u_buffers.finished"],
    "buffers.picks": ["u_buffers.xf_pick", "u_buffers.ip_pick"],
    "feed.ports": ["feed_valid_q", "feed_data_q", "sym_start_q"],
    "pointer.state": ["u_interpolator.u_pointer.pointer", "u_interpolator.u_pointer.rate",
                      "u_interpolator.u_pointer.correction", "u_interpolator.u_pointer.theta",
                      "u_interpolator.u_pointer.anchored", "u_interpolator.u_pointer.next_committed",
                      "u_interpolator.u_pointer.drop_committed", "u_interpolator.u_pointer.pointer_drop_committed",
                      "u_interpolator.u_pointer.correction_committed",
                      "u_interpolator.u_pointer.anchored_committed"],
    "pointer.step1": ["u_interpolator.u_pointer.rate_sum"],
    "pointer.step2": ["u_interpolator.u_pointer.step_sum"],
    "pointer.step3": ["u_interpolator.u_pointer.pointer_low"],
    "pointer.step4": ["u_interpolator.u_pointer.pointer_next", "u_interpolator.u_pointer.rate_next",
                      "u_interpolator.u_pointer.theta_next"],
    "pointer.step5": ["u_interpolator.u_pointer.pointer_drop", "u_interpolator.u_pointer.drop_anchored",
                      "u_interpolator.u_pointer.drop_corrects", "u_interpolator.u_pointer.next_start"],
    "pointer.step6": ["u_interpolator.u_pointer.diff_low", "u_interpolator.u_pointer.drop_start",
                      "u_interpolator.u_pointer.next_ok", "u_interpolator.u_pointer.next_sel",
                      "u_interpolator.u_pointer.next_offset"],
    "pointer.step7": ["u_interpolator.u_pointer.correction_drop", "u_interpolator.u_pointer.next_desc",
                      "u_interpolator.u_pointer.drop_ok", "u_interpolator.u_pointer.drop_sel",
                      "u_interpolator.u_pointer.drop_offset"],
    "interpolator.sample_out": ["u_interpolator.total_i", "u_interpolator.total_q", "u_interpolator.total_theta",
                                "u_interpolator.sample_data", "u_interpolator.sample_theta",
                                "u_interpolator.u_pointer.sample_theta"],
    "interpolator.mac": ["u_interpolator.u_mac_a.", "u_interpolator.g_pair.u_mac_b."],
    "interpolator.operands": ["u_interpolator.word_q", "u_interpolator.operand_sample_a",
                              "u_interpolator.operand_coef_a", "u_interpolator.g_pair.operand_"],
    "interpolator.coef_words": ["u_interpolator.coef_current", "u_interpolator.coef_previous"],
    "interpolator.coef_port": ["u_interpolator.table_addr_q", "u_interpolator.table_wdata",
                               "u_interpolator.coef_rdata", "u_interpolator.config_", "u_interpolator.coef_ack",
                               "u_interpolator.table_rd_en", "u_interpolator.table_wr_en"],
    "interpolator.walk": ["u_interpolator.walk_", "u_interpolator.ip_sel", "u_interpolator.ip_addr",
                          "u_interpolator.ip_rd_en", "u_interpolator.skip_q", "u_interpolator.odd_q",
                          "u_interpolator.reversed_q", "u_interpolator.phase_q", "u_interpolator.held_word",
                          "u_interpolator.tag_", "u_interpolator.fetch_", "u_interpolator.sel_read",
                          "u_interpolator.unfinished_", "u_interpolator.operand_first",
                          "u_interpolator.operand_last", "u_interpolator.last_pipe", "u_interpolator.total_valid",
                          "u_interpolator.sample_valid", "u_interpolator.u_pointer.step_q",
                          "u_interpolator.u_pointer.sample_q", "u_interpolator.u_pointer.playing",
                          "u_interpolator.u_pointer.window_event", "u_interpolator.u_pointer.delay_event"],
}

LINE = re.compile(r"^ACTIVITY (\S+) (group|flag) (\S+) (\d+) (\d+) (\d+) (\d+)$")
WINDOWS = re.compile(r"^ACTIVITY (\S+) cycles (\d+) (\d+) symbols (\d+)$")
FLOP_CELL = re.compile(r"^(A?SYNC_)?(S?DFF|SDF|DHL|DLL)")


def fail(message):
    print(f"lane_activity_table: {message}", file=sys.stderr)
    sys.exit(1)


def register_name(instance):
    return re.split(r"[\[$]", instance, maxsplit=1)[0]


def matches(name, prefix):
    if prefix.endswith((".", "_")):
        return name.startswith(prefix)
    return name == prefix


def flops_by_group(path):
    counts = collections.Counter()
    power = collections.defaultdict(float)
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                fail(f"{path}: missing column {column}")
        instance_at, cell_at, total_at = (header.index(column) for column in ("instance", "cell", "total_w"))
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if not FLOP_CELL.match(fields[cell_at]):
                continue
            name = register_name(fields[instance_at])
            owners = [group for group, prefixes in GROUP_REGISTERS.items()
                      if any(matches(name, prefix) for prefix in prefixes)]
            owner = owners[0] if owners else "not monitored"
            counts[owner] += 1
            power[owner] += float(fields[total_at]) * 1e3
    return counts, power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path)
    parser.add_argument("--lane", default="u_lane0", help="lane instance whose monitor is reported")
    parser.add_argument("--power", type=Path, help="instances.tsv of a power run, for flop counts and power")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        fail(f"missing {arguments.log}")
    windows = None
    rows = []
    for line in arguments.log.read_text().splitlines():
        if not line.startswith("ACTIVITY"):
            continue
        if f".{arguments.lane}." not in line:
            continue
        found = WINDOWS.match(line)
        if found:
            windows = [int(value) for value in found.groups()[1:]]
            continue
        found = LINE.match(line)
        if not found:
            fail(f"cannot read {line!r}")
        _, kind, name, changed_live, enabled_live, changed_run, enabled_run = found.groups()
        rows.append((name, kind, int(changed_live), int(enabled_live), int(changed_run), int(enabled_run)))
    if windows is None or not rows:
        fail(f"{arguments.log}: no activity of {arguments.lane}")
    cycles_live, cycles_run, symbols = windows
    if cycles_run == 0:
        fail(f"{arguments.log}: {arguments.lane} saw no symbol start")

    counts = power = None
    if arguments.power:
        if not arguments.power.is_file():
            fail(f"missing {arguments.power}")
        counts, power = flops_by_group(arguments.power)

    print(f"lane {arguments.lane}: {cycles_live} cycles after reset, {cycles_run} from the first symbol start, "
          f"{symbols} symbols")
    print("shares of the cycles from the first symbol start (after reset in brackets)")
    print()
    heading = f"{'group':28} {'loads %':>16} {'enable %':>16}"
    if counts is not None:
        heading += f" {'flops':>6} {'flops mW':>9}"
    print(heading)
    for name, kind, changed_live, enabled_live, changed_run, enabled_run in rows:
        loads = f"{100 * changed_run / cycles_run:6.2f} ({100 * changed_live / cycles_live:6.2f})"
        if kind == "group" and (enabled_run or enabled_live):
            enable = f"{100 * enabled_run / cycles_run:6.2f} ({100 * enabled_live / cycles_live:6.2f})"
        else:
            enable = f"{'-':>16}"
        text = f"{name:28} {loads:>16} {enable:>16}"
        if counts is not None and name in GROUP_REGISTERS:
            text += f" {counts[name]:6d} {power[name]:9.3f}"
        print(text)
    if counts is not None and counts["not monitored"]:
        print(f"{'not monitored':28} {'':16} {'':16} {counts['not monitored']:6d} {power['not monitored']:9.3f}")


if __name__ == "__main__":
    main()
