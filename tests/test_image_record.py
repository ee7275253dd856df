import hashlib
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import image_record  # noqa: E402

TOOLS = ["yosys=Yosys 0.69", "nextpnr-ecp5=nextpnr-0.11.1", "ecppack=1.4"]


def write_bitstream(tmp_path, content=b"\xff\x00bitstream"):
    path = tmp_path / "flufftail.bit"
    path.write_bytes(content)
    return path, hashlib.sha256(content).hexdigest()


def test_same_hash_passes(tmp_path):
    path, sha = write_bitstream(tmp_path)
    out = tmp_path / "record.md"
    status = image_record.main([str(path), "--image", "golden", "--seed", "3", "--commit", "f7bffcd",
                                "--expect", sha, "--out", str(out), "--tools", *TOOLS])
    assert status == 0
    text = out.read_text()
    assert f"| sha256 | {sha} |" in text
    assert "same" in text and "nextpnr-0.11.1" in text


def test_other_hash_fails(tmp_path):
    path, sha = write_bitstream(tmp_path)
    out = tmp_path / "record.md"
    other = "0" * 64
    status = image_record.main([str(path), "--image", "golden", "--seed", "3", "--commit", "f7bffcd",
                                "--expect", other, "--out", str(out), "--tools", *TOOLS])
    assert status == 1
    assert "DIFFERENT" in out.read_text()


def test_missing_or_empty_bitstream_fails(tmp_path):
    empty = tmp_path / "empty.bit"
    empty.write_bytes(b"")
    for path in (tmp_path / "none.bit", empty):
        try:
            image_record.main([str(path), "--image", "upgrade", "--seed", "3", "--commit", "abc",
                               "--out", str(tmp_path / "r.md"), "--tools", *TOOLS])
        except SystemExit as error:
            assert "no bitstream" in str(error)
        else:
            raise AssertionError("a missing bitstream passed")
