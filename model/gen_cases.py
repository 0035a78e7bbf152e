#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from msrx_model import MAX_PN, Channel, aes256_encrypt, build_frame, implied_sci  # noqa: E402
from test_msrx_model import XPN_CASES, XPN_SALT, XPN_SSCI  # noqa: E402

COMMAND = "python3 model/gen_cases.py tests/cases/gcm_pkg_cases.svh"

generator = random.Random(7301)
KEY = generator.randbytes(32)
SALT = generator.randbytes(12)
SSCI = generator.getrandbits(32)
SCI = generator.getrandbits(64)
STATION = bytes.fromhex("3c4d5e6f7081 02a0b0c0d0e0")


def plain_frame(data_length):
    return STATION + generator.randbytes(data_length)


def case(name, plain, pn, an=1, sci=SCI, tagged=True, key=KEY, salt=SALT, ssci=SSCI,
         hash_subkey=None, end_station=False, single_copy=False, encrypt=True,
         corrupt_icv=False, short_length=None, patch=None, sc_index=3, table_sci=None,
         table_valid=True, assoc_index=None, window=32, next_pn=1000, enable=True,
         exhausted=False, mac_error=False, cut_at=0):
    # Frames are sealed with E(K, 0), and hash_subkey is what software installs.
    if hash_subkey is None:
        hash_subkey = aes256_encrypt(key, bytes(16))
    if table_sci is None:
        table_sci = sci if sci is not None else implied_sci(plain)
    if assoc_index is None:
        assoc_index = sc_index * 4 + an

    if tagged:
        frame = build_frame(plain, key, salt, ssci, pn, an=an, sci=sci, end_station=end_station,
                            single_copy=single_copy, encrypt=encrypt,
                            short_length=short_length, corrupt_icv=corrupt_icv)
    else:
        frame = bytes(plain)
    if patch is not None:
        frame = bytearray(frame)
        frame[patch[0]] = patch[1]
        frame = bytes(frame)

    channel = Channel(window=window)
    channel.set_sci(sc_index, table_sci, table_valid)
    channel.install_association(assoc_index, key, salt, ssci, next_pn=next_pn, enable=enable,
                                hash_subkey=hash_subkey)
    channel.set_exhausted(assoc_index, exhausted)
    output, completion = channel.receive(frame, mac_error=mac_error, cut_at=cut_at or None)
    after = channel.associations[assoc_index]

    return {
        "name": f'"{name}"',
        "plain": f'"{plain.hex()}"',
        "has_sectag": int(tagged),
        "key": f"256'h{key.hex()}",
        "hash_subkey": f"128'h{hash_subkey.hex()}",
        "salt": f"96'h{salt.hex()}",
        "ssci": f"32'h{ssci:08x}",
        "pn": f"64'h{pn:016x}",
        "options": "'{an: 2'd%d, explicit_sci: 1'b%d, sci: 64'h%016x, end_station: 1'b%d, "
                   "single_copy: 1'b%d, encrypt: 1'b%d, corrupt_icv: 1'b%d, short_length: %d}"
                   % (an, sci is not None, sci or 0, end_station, single_copy, encrypt,
                      corrupt_icv, -1 if short_length is None else short_length),
        "patch_offset": -1 if patch is None else patch[0],
        "patch_value": f"8'h{0 if patch is None else patch[1]:02x}",
        "sc_index": sc_index,
        "table_sci": f"64'h{table_sci:016x}",
        "table_valid": int(table_valid),
        "assoc_index": assoc_index,
        "window": f"32'd{window}",
        "next_pn": f"64'h{next_pn:016x}",
        "enable": int(enable),
        "exhausted": int(exhausted),
        "mac_error": int(mac_error),
        "cut_at": cut_at,
        "frame": f'"{frame.hex()}"',
        "output_bytes": f'"{output.hex()}"',
        "status": f"4'd{completion['status']}",
        "association": f"6'd{completion['association']}",
        "length": f"11'd{completion['length']}",
        "next_pn_after": f"64'h{after.next_pn:016x}",
        "exhausted_after": int(after.exhausted),
    }


def ieee_case(name, section):
    example = next(c for c in XPN_CASES if c[0].startswith(section))
    _, plain, key, pn, an, sci, encrypt, _, _ = example
    return case(name, plain, pn, an=an, sci=sci, key=key, salt=XPN_SALT, ssci=XPN_SSCI,
                end_station=sci is None, encrypt=encrypt, sc_index=0, window=0, next_pn=pn)


def all_cases():
    epoch = 1 << 32
    return [
        ieee_case("ieee_xpn256_c2_confidentiality", "C.2"),
        ieee_case("ieee_xpn256_c3_integrity_implied_sci", "C.3"),
        case("encrypted_implied_sci_1518", plain_frame(1490), 0x1234, an=3, sci=None,
             sc_index=7, window=64, next_pn=0x1200),
        case("integrity_explicit_sci", plain_frame(200), 1001, encrypt=False),
        case("single_copy_implied_sci", plain_frame(100), 1001, sci=None, single_copy=True),
        case("shortest_frame", plain_frame(16), 1001),
        case("short_length_31", plain_frame(31), 1002, sci=None, end_station=True),
        case("icv_fail_restores", plain_frame(90), 1010, corrupt_icv=True),
        case("integrity_icv_fail", plain_frame(70), 1010, encrypt=False, corrupt_icv=True),
        case("late_pn_zero", plain_frame(64), 0, next_pn=1),
        case("new_association_pn_one", plain_frame(64), 1, next_pn=1),
        case("no_sa_unknown_sci", plain_frame(64), 1001, table_sci=SCI ^ 1),
        case("no_sa_disabled", plain_frame(64), 1001, enable=False),
        case("malformed_version", plain_frame(64), 1001, patch=(14, 0xAD)),
        case("malformed_short_length", plain_frame(40), 1001, short_length=39),
        case("exhausted", plain_frame(64), 1001, exhausted=True),
        case("pn_all_ones", plain_frame(64), MAX_PN, next_pn=MAX_PN - 9),
        case("xpn_recovery_across_2_32", plain_frame(64), epoch + 3, next_pn=epoch - 5),
        case("reordered_within_window", plain_frame(64), 980),
        case("replay_below_lowest", plain_frame(64), 960),
        case("mac_error_restores", plain_frame(64), 1010, mac_error=True),
        case("over_length_truncated", plain_frame(2000), 1010),
        case("fifo_overflow_truncated", plain_frame(500), 1010, cut_at=300),
        case("untagged", STATION + bytes.fromhex("0800") + generator.randbytes(60), 0,
             tagged=False),
        case("wrong_hash_subkey", plain_frame(64), 1001, hash_subkey=bytes(16)),
    ]


def render(cases):
    lines = [
        f"// Generated by model/gen_cases.py, do not edit: {COMMAND}",
        f"localparam int CASE_COUNT = {len(cases)};",
        "",
        "function automatic void load_case(input int index, output gcm_case_t c);",
        "  case (index)",
    ]
    for index, fields in enumerate(cases):
        lines.append(f"    {index}: begin")
        for field, value in fields.items():
            lines.append(f"      c.{field} = {value};")
        lines.append("    end")
    lines += [
        "    default: $fatal(1, \"no case %0d\", index);",
        "  endcase",
        "endfunction",
        "",
    ]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {COMMAND}")
    with open(sys.argv[1], "w") as handle:
        handle.write(render(all_cases()))


if __name__ == "__main__":
    main()
