"""The netlist bench must read an ECO record, list its mutants and rewrite a netlist, and refuse bad records."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_bench  # noqa: E402
from netlist_bench import BenchError  # noqa: E402

SCRIPT = str(ROOT / "scripts" / "netlist_bench.py")

MODELS = """module NAND2xp33_ASAP7_75t_L(A, B, Y);
  input A;
  input B;
  output Y;
  assign Y = ~(A & B);
endmodule

module INVx1_ASAP7_75t_L(A, Y);
  input A;
  output Y;
  assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_L(A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule

module AO22x1_ASAP7_75t_L(A1, A2, B1, B2, Y);
  input A1;
  input A2;
  input B1;
  input B2;
  output Y;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module TIELOx1_ASAP7_75t_L(L);
  output L;
  assign L = 1'b0;
endmodule
"""

NETLIST = """// small routed block
module small_block (a,
    b,
    y,
    z);
 input a;
 input b;
 output y;
 output [1:0] z;

 wire n1;
 wire \\u_x.q[0] ;

 NAND2xp33_ASAP7_75t_L u_nand (.A(a),
    .B(\\u_x.q[0] ),
    .Y(n1));
 INVx1_ASAP7_75t_L \\u_x.inv  (.A(n1),
    .Y(y));
 TIELOx1_ASAP7_75t_L tie_0 (.L(\\u_x.q[0] ));
 INVx1_ASAP7_75t_L spare_0 (.A(\\u_x.q[0] ),
    .Y());
 BUFx2_ASAP7_75t_L u_buf (.A(b), .Y(z[1]));
 AO22x1_ASAP7_75t_L u_or (.A1(a), .A2(a), .B1(b), .B2(b), .Y());
 assign z[0] = n1;
endmodule
"""

HEADER = "instance,master,pin,direction,net,role\n"

RECORD = HEADER + """u_nand,NAND2xp33_ASAP7_75t_L,A,input,a,detector
u_nand,NAND2xp33_ASAP7_75t_L,B,input,u_x.q[0],detector
u_nand,NAND2xp33_ASAP7_75t_L,Y,output,n1,detector
\\u_x.inv,INVx1_ASAP7_75t_L,A,input,n1,fix
u_x.inv,INVx1_ASAP7_75t_L,Y,output,y,fix
tie_0,TIELOx1_ASAP7_75t_L,L,output,u_x.q[0],tie
spare_0,INVx1_ASAP7_75t_L,A,input,u_x.q[0],tie
u_buf,BUFx2_ASAP7_75t_L,Y,output,z[1],fix
u_or,AO22x1_ASAP7_75t_L,A1,input,a,detector
u_or,AO22x1_ASAP7_75t_L,A2,input,a,repeat
"""


def record_file(folder, text, name="record.csv"):
    path = pathlib.Path(folder) / name
    path.write_text(text)
    return path


def ports(folder):
    models = pathlib.Path(folder) / "models.v"
    models.write_text(MODELS)
    return netlist_bench.cell_ports([models])


def refused(function, *arguments):
    try:
        function(*arguments)
    except BenchError as error:
        return str(error)
    raise AssertionError(f"{function.__name__} accepted a bad input")


def test_record_and_mutants():
    with tempfile.TemporaryDirectory() as folder:
        rows = netlist_bench.read_record(record_file(folder, RECORD))
        assert len(rows) == 10
        assert rows[3]["instance"] == "u_x.inv"
        mutants = netlist_bench.list_mutants(rows)

    # Inputs outside the ties, and fix outputs, each at 0 and 1
    names = [mutant["name"] for mutant in mutants]
    assert names == ["u_nand/A held at 0", "u_nand/A held at 1", "u_nand/B held at 0", "u_nand/B held at 1",
                     "u_x.inv/A held at 0", "u_x.inv/A held at 1", "u_x.inv/Y held at 0", "u_x.inv/Y held at 1",
                     "u_buf/Y held at 0", "u_buf/Y held at 1",
                     "u_or/A1+A2 held at 0", "u_or/A1+A2 held at 1"]
    assert [mutant["number"] for mutant in mutants] == list(range(1, 13))


def test_netlist_rewrite():
    with tempfile.TemporaryDirectory() as folder:
        rows = netlist_bench.read_record(record_file(folder, RECORD))
        cell_ports = ports(folder)
    mutants = netlist_bench.list_mutants(rows)
    modules = netlist_bench.index_netlist(NETLIST)
    assert list(modules) == ["small_block"]
    block = modules["small_block"]
    assert sorted(block.instances) == ["spare_0", "tie_0", "u_buf", "u_nand", "u_or", "u_x.inv"]
    assert block.instances["u_nand"].pins["B"][2] == "u_x.q[0]"
    assert block.instances["spare_0"].pins["Y"][2] == ""
    netlist_bench.check_record(rows, modules, cell_ports)

    text = netlist_bench.mutable_netlist(NETLIST, modules, mutants)
    assert " integer eco_mutant = 0;" in text
    assert text.index("integer eco_mutant") < text.index(" input a;")
    assert ".A(eco_mutant == 1 ? 1'b0 : eco_mutant == 2 ? 1'b1 : a )" in text
    assert ".B(eco_mutant == 3 ? 1'b0 : eco_mutant == 4 ? 1'b1 : \\u_x.q[0]  )" in text
    assert ".A(eco_mutant == 5 ? 1'b0 : eco_mutant == 6 ? 1'b1 : n1 )" in text
    assert ".Y(eco_mutant_raw_7));" in text
    assert " assign y = eco_mutant == 7 ? 1'b0 : eco_mutant == 8 ? 1'b1 : eco_mutant_raw_7;" in text
    assert " assign z[1] = eco_mutant == 9 ? 1'b0 : eco_mutant == 10 ? 1'b1 : eco_mutant_raw_9;" in text
    assert text.rstrip().endswith("endmodule")
    assert text.index("assign z[1]") < text.index("endmodule")
    assert text.index(" wire eco_mutant_raw_7;") < text.index(".Y(eco_mutant_raw_7)")

    # Ties, detector outputs and the rest stay as routed
    for line in (" TIELOx1_ASAP7_75t_L tie_0 (.L(\\u_x.q[0] ));", "    .Y(n1));", " assign z[0] = n1;",
                 " INVx1_ASAP7_75t_L spare_0 (.A(\\u_x.q[0] ),"):
        assert line in text.splitlines(), line
    # A repeated input is held with the pin it repeats, by the same mutant
    assert ".A1(eco_mutant == 11 ? 1'b0 : eco_mutant == 12 ? 1'b1 : a )" in text
    assert ".A2(eco_mutant == 11 ? 1'b0 : eco_mutant == 12 ? 1'b1 : a )" in text
    assert text.count("eco_mutant ==") == 14

    # A mutable copy is not taken as a routed netlist
    assert "already holds" in refused(netlist_bench.mutable_netlist, text, modules, mutants)


def test_bad_records_fail():
    with tempfile.TemporaryDirectory() as folder:
        read = netlist_bench.read_record
        assert "header" in refused(read, record_file(folder, "instance,master,pin,net,role\n"))
        assert "no pins listed" in refused(read, record_file(folder, HEADER))
        for row, message in (("u_nand,NAND2xp33_ASAP7_75t_L,A,input,a,spare", "role 'spare'"),
                             ("u_nand,NAND2xp33_ASAP7_75t_L,A,in,a,fix", "direction 'in'"),
                             ("u_nand,NAND2xp33_ASAP7_75t_L,A,input,,fix", "empty net"),
                             ("u_nand,NAND2xp33_ASAP7_75t_L,A,input,a", "5 fields")):
            assert message in refused(read, record_file(folder, HEADER + row + "\n")), row
        twice = HEADER + "u_nand,NAND2xp33_ASAP7_75t_L,A,input,a,fix\n" * 2
        assert "listed twice" in refused(read, record_file(folder, twice))
        ties = read(record_file(folder, HEADER + "tie_0,TIELOx1_ASAP7_75t_L,L,output,u_x.q[0],tie\n"))
        assert "no pin to mutate" in refused(netlist_bench.list_mutants, ties)
        for lines, message in (("u_or,AO22x1_ASAP7_75t_L,A2,input,a,repeat\n", "repeats no earlier input"),
                               ("u_or,AO22x1_ASAP7_75t_L,A1,input,b,detector\n"
                                "u_or,AO22x1_ASAP7_75t_L,A2,input,a,repeat\n", "repeats no earlier input"),
                               ("u_or,AO22x1_ASAP7_75t_L,Y,output,n3,repeat\n", "not an input")):
            rows = read(record_file(folder, HEADER + lines))
            assert message in refused(netlist_bench.list_mutants, rows), lines

        # Rows that do not match the netlist, each alone
        modules = netlist_bench.index_netlist(NETLIST)
        cell_ports = ports(folder)
        cases = {
            "u_nor,NAND2xp33_ASAP7_75t_L,A,input,a,detector": "no such instance",
            "u_nand,NOR2xp33_ASAP7_75t_L,A,input,a,detector": "master is NAND2xp33_ASAP7_75t_L",
            "u_nand,NAND2xp33_ASAP7_75t_L,C,input,a,detector": "has no pin C",
            "u_nand,NAND2xp33_ASAP7_75t_L,A,output,a,fix": "pin is an input",
            "u_nand,NAND2xp33_ASAP7_75t_L,A,input,b,detector": "connected to a in the netlist, b in the record",
            "spare_0,INVx1_ASAP7_75t_L,Y,output,n2,fix": "not connected",
        }
        for row, message in cases.items():
            rows = read(record_file(folder, HEADER + row + "\n"))
            assert message in refused(netlist_bench.check_record, rows, modules, cell_ports), row


def test_judge():
    judge = netlist_bench.judge
    assert judge(0, "bench: test directed\nBENCH PASS\n\n") == ("pass", "")
    assert judge(0, "BENCH FAIL cycle 54: out 1888, expected 1889\nBENCH PASS\n")[0] == "fail"
    assert judge(1, "bench: test directed\nBENCH FAIL 1 mismatches in directed\n")[0] == "fail"
    assert judge(1, "bench: test directed\nBENCH PASS\n") == ("fail", "the simulator reported an error")
    assert judge(0, "bench: test directed\n")[0] == "error"
    assert judge(2, "small_block.v:9: error: no port AX\n")[0] == "error"
    assert judge(2, "BENCH PASS\n")[0] == "error"


def test_runs_and_files():
    design = {"top": "top", "files": [], "clocks": [{"port": "clk", "period_ns": 0.8888}],
              "bench": {"top": "tb", "files": [], "plusargs": ["+test=align +part=0", "+test=align +part=1",
                                                               "+test=directed +seed=4"]}}
    runs = netlist_bench.run_entries(design, ["directed"])
    assert [run["name"] for run in runs] == ["test=directed,seed=4"]
    assert runs[0]["args"] == ["+test=directed", "+seed=4", "+period_ns=0.8888"]
    assert len(netlist_bench.run_entries(design, ["align", "test=align,part=1"])) == 2
    assert "no run 'stale'" in refused(netlist_bench.run_entries, design, ["stale"])

    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for module in ("small_pkg", "small_block", "top"):
            (folder / f"{module}.sv").write_text(f"module {module};\nendmodule\n")
        (folder / "tb.sv").write_text("module tb;\nendmodule\n")
        design["files"] = [str(folder / f"{module}.sv") for module in ("small_pkg", "small_block", "top")]
        design["bench"]["files"] = [str(folder / "tb.sv")]
        design["bench"]["data"] = [str(folder)]
        design["bench"]["defines"] = {"CASE_FOLDER": '"cases"'}
        netlist = folder / "small_block.v"
        file_list, dropped = netlist_bench.write_file_list(design, folder, [], netlist, {"small_block"})
        assert dropped == [folder / "small_block.sv"]
        lines = file_list.read_text().splitlines()
        assert lines == [str(folder / "bench_defines.v"), str(folder / "small_pkg.sv"), str(folder / "top.sv"),
                         str(netlist), str(folder / "tb.sv")]
        assert (folder / "bench_defines.v").read_text() == '`define CASE_FOLDER "cases"\n'
        assert netlist_bench.run_folder(design, None) == folder
        assert "no RTL file" in refused(netlist_bench.write_file_list, design, folder, [], netlist, {"other"})


def test_command_refuses_bad_inputs():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        design = folder / "design.json"
        design.write_text('{"clocks": [{"period_ns": 1}], "files": [], "bench": {"plusargs": ["+test=directed"]}}')
        bad = record_file(folder, "instance,pin\n")
        for options, message in ((["--block-netlist", str(folder / "missing.v")], "missing.v does not exist"),
                                 (["--block-netlist", str(design), "--mutants", str(bad)], "header must be")):
            run = subprocess.run([sys.executable, SCRIPT, "--design", str(design), "--build", str(folder / "build"),
                                  *options], capture_output=True, text=True)
            assert run.returncode == 1, run.stdout + run.stderr
            assert message in run.stderr, run.stderr


if __name__ == "__main__":
    test_record_and_mutants()
    test_netlist_rewrite()
    test_bad_records_fail()
    test_judge()
    test_runs_and_files()
    test_command_refuses_bad_inputs()
    print("netlist bench passes its record, mutant and rewrite cases and refuses the bad ones")
