#!/usr/bin/env python3
"""Turn the host protocol's directed cases (JSON) into scripts for the RGMII host model.

usage: tests/eth/directed_cases.py OUT_DIR CASE.json...
"""

import json
import re
import struct
import sys

MAGIC = 0x4647
OPCODES = {"OPEN_SESSION": 0x01, "REG_READ": 0x02, "REG_WRITE": 0x03, "MEM_WRITE": 0x04,
           "MEM_READ": 0x05, "RESULT_RESEND": 0x06, "RESULT_ACK": 0x07,
           "RESULT_DATA": 0x40, "RESULT_END": 0x41}
STATUS = {"OK": 0, "BAD_SESSION": 1, "BAD_OPCODE": 2, "BAD_LENGTH": 3, "BAD_ADDRESS": 4,
          "INTERRUPTED": 5, "NO_SHEET": 6, "NOT_ENDED": 7, "TABLE_LIVE": 8}
REGISTERS = {"SCRATCH": 0x0010, "CTRL": 0x000C, "RESET_CTRL": 0x000C}
VALUES = {"SYS_RESET": 0x4}
FLAGS = {"REPEAT": 1, "LOST": 2, "RENUMBERED": 4}


class CaseError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value in VALUES:
        return VALUES[value]
    if isinstance(value, str):
        return int(value, 0)
    raise CaseError(f"not a number: {value!r}")


def request(send):
    opcode = OPCODES[send["opcode"]]
    flags, length, address, payload = 0, 0, 0, []
    if opcode in (0x02, 0x03):
        length = 1
        address = REGISTERS[send["register"]]
        if opcode == 0x03:
            payload = [number(send["data"])]
    elif opcode == 0x06:
        address = (send["sheet"] << 16) | send["packet"]
    elif opcode == 0x07:
        address = send["sheet"] << 16
    elif opcode != 0x01:
        raise CaseError(f"opcode {send['opcode']} has no conversion")
    data = struct.pack(">HHHBBHHI", MAGIC, send["session"], send["sequence"], opcode, flags, length, 0,
                       address)
    data += b"".join(struct.pack(">I", word) for word in payload)
    return " ".join(f"{byte:02x}" for byte in data)


def expect_line(expect, drop):
    fields = [f"session={expect['session']}", f"sequence={expect['sequence']}",
              f"opcode={OPCODES[expect['opcode']] | 0x80:02x}"]
    statuses = expect["status"] if isinstance(expect["status"], list) else [expect["status"]]
    fields.append("status=" + "|".join(f"{STATUS[s]:02x}" for s in statuses))
    if "epoch" in expect:
        fields.append(f"epoch={expect['epoch']}")
    if "length" in expect:
        fields.append(f"length={expect['length']}")
    if "data" in expect:
        fields.append(f"data={number(expect['data']):08x}")
    if "data_not" in expect:
        fields.append(f"data_not={number(expect['data_not']):08x}")
    if "same_bytes_as" in expect:
        fields.append("same_as=first")
    packet = expect.get("packet")
    if packet:
        fields += push_fields(packet, "packet_")
    line = "expect_response " + " ".join(fields)
    if drop:
        line += " drop=1"
    return line


def push_fields(push, prefix=""):
    fields = [f"{prefix}opcode={OPCODES[push['opcode']]:02x}", f"{prefix}sheet={push['sheet']}"]
    if "index" in push:
        fields.append(f"{prefix}index={push['index']}")
    if "count" in push:
        fields.append(f"{prefix}count={push['count']}")
    if "records" in push:
        fields.append(f"{prefix}records={push['records']}")
    if "flags" in push:
        fields.append(f"{prefix}flags={sum(FLAGS[f] for f in push['flags']):02x}")
    return fields


def start_lines(text):
    lines = []
    if not text.startswith("global reset"):
        raise CaseError(f"start not understood: {text}")
    lines.append("board global_reset")
    found = re.search(r"then OPEN_SESSION \(session (\d+), sequence (\d+)\) answered OK", text)
    if found:
        send = {"session": int(found[1]), "sequence": int(found[2]), "opcode": "OPEN_SESSION"}
        lines += [request(send), "--", expect_line({**send, "status": "OK", "epoch": 0}, False)]
    return lines


def sheet_lines(text):
    if not text:
        return []
    found = re.search(r"sheets? ([\d, and]+?) ends?(?: in turn)?,? (?:each )?with (\d+) records", text)
    if not found:
        raise CaseError(f"sheets not understood: {text}")
    sheets = [int(n) for n in re.findall(r"\d+", found[1])]
    lines = []
    if "no result packet reaches the host" in text:
        lines.append("drop_results on")
    lines += [f"board sheet {sheet} {found[2]}" for sheet in sheets]
    return lines


def steps(case):
    lines = []
    held = {}
    for step in case["steps"]:
        if "send" in step:
            text = request(step["send"])
            if "hold_in_network" in step:
                held[step["hold_in_network"]] = text
                continue
            if step.get("in_first_cycle_after_reset"):
                lines.append("board wait_reset_release")
            if "keep_copy" in step:
                held[step["keep_copy"]] = text
            lines += [text, "--"]
        elif "send_copy" in step or "release" in step:
            lines += [held[step.get("send_copy") or step.get("release")], "--"]
        elif "expect" in step:
            lines.append(expect_line(step["expect"], step.get("drop_in_network", False)))
        elif "no_response_within_us" in step:
            lines.append(f"expect_no_response {step['no_response_within_us']}")
        elif "no_frame_within_us" in step:
            lines.append(f"expect_no_frame {step['no_frame_within_us']}")
        elif "expect_pushes_within_us" in step:
            specs = [" ".join(push_fields(p)) for p in step["pushes"]]
            specs += ["forbid " + " ".join(push_fields(p)) for p in step.get("forbid", [])]
            lines.append(f"expect_pushes {step['expect_pushes_within_us']} ; " + " ; ".join(specs))
        elif "sys_clk_reset" in step:
            lines.append("board reset_after_commit")
        elif "expect_sys_clk_reset" in step:
            lines.append("board expect_reset 100")
        elif "no_sys_clk_reset_within_us" in step:
            lines.append(f"board no_reset {step['no_sys_clk_reset_within_us']}")
        elif "wait_for" in step:
            lines.append("wait_us 100")
        else:
            raise CaseError(f"step not understood: {step}")
    return lines


def convert(case):
    lines = [f"# {case['name']}: generated by tests/eth/directed_cases.py from the JSON case",
             "raw on", "drop_results off"]
    lines += start_lines(case["start"])
    if case.get("back_to_back"):
        lines.append("back_to_back on")
    lines += sheet_lines(case.get("sheets"))
    lines += steps(case)
    lines.append("back_to_back off")
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    out_dir = argv[1]
    names = []
    for path in argv[2:]:
        with open(path) as handle:
            case = json.load(handle)
        try:
            text = convert(case)
        except (CaseError, KeyError) as problem:
            print(f"{path}: {problem}", file=sys.stderr)
            return 1
        with open(f"{out_dir}/{case['name']}.txt", "w") as handle:
            handle.write(text)
        names.append(case["name"])
    with open(f"{out_dir}/directed_cases.list", "w") as handle:
        handle.write("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
