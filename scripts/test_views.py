import chain_changes
import compare_views
import scan_chains

# two registers on one chain: scan_in[0] -> a -> (inverter) -> b -> (buffer) -> scan_out[0], b behind a clock gate
NETLIST = r"""
module chp (clk, scan_in, scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]), .Y(n_in));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clknet_0), .ENA(n_en), .SE(scan_en), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(clknet_0), .QN(n_a), .D(n_d), .SE(scan_en), .SI(n_in));
 INVx1_ASAP7_75t_R rebuffer1 (.A(n_a), .Y(n_a_bar));
 SDFHx1_ASAP7_75t_R \u_b.q$_DFF_P_  (.CLK(gclk), .QN(n_b), .D(n_d), .SE(scan_en), .SI(n_a_bar));
 BUFx2_ASAP7_75t_R output1 (.A(n_b), .Y(scan_out[0]));
endmodule
"""


def run_check(tmp_path, description):
    (tmp_path / "chp.v").write_text(NETLIST)
    (tmp_path / "chains.txt").write_text(description)
    return scan_chains.check(tmp_path / "chains.txt", tmp_path / "chp.v")


def test_chain_as_stitched_passes(tmp_path, capsys):
    (tmp_path / "stage.txt").write_text("chain 0 clk 2 {u_a.q\\[0\\]$_DFF_P_} {u_b.q$_DFF_P_}\n")
    scan_chains.write(tmp_path / "stage.txt", tmp_path / "written.txt")
    assert run_check(tmp_path, (tmp_path / "written.txt").read_text()) == 0
    assert "scan chains pass" in capsys.readouterr().out


def test_swapped_registers_fail(tmp_path, capsys):
    description = "chain 0 scan_in[0] scan_out[0] clk 2\n  u_b.q$_DFF_P_\n  u_a.q[0]$_DFF_P_\n"
    assert run_check(tmp_path, description) == 1
    assert "register 1 is u_b.q$_DFF_P_ in the description and u_a.q[0]$_DFF_P_ in the netlist" in capsys.readouterr().out


def test_wrong_clock_and_length_fail(tmp_path, capsys):
    description = "chain 0 scan_in[0] scan_out[0] hclk 3\n  u_a.q[0]$_DFF_P_\n  u_b.q$_DFF_P_\n"
    assert run_check(tmp_path, description) == 1
    out = capsys.readouterr().out
    assert "the header gives 3 registers, 2 are listed" in out
    assert "2 registers shift on the rising edge of clk, not on hclk" in out


HEADER = "mode   cnr group           check            sign-off      block      model   differ  status\n"


def write_views(folder, egress_ready, register_in, ready_path="m_axis_tready u_egress.count[1]$_SDFF_PP0_/D"):
    (folder / "work").mkdir(parents=True)
    (folder / "model_timing.txt").write_text(
        HEADER
        + f"func   ss  egress_ready    setup               32.34      38.04 {egress_ready:10.2f}     0.05  within\n"
        + f"func   ss  register_in     setup              871.79     877.84 {register_in:10.2f}    -0.10  within\n"
        + "func   ss  register_reset  setup_crossing     536.04     573.00      923.9           listed\n")
    (folder / "work" / "ports_block_func_ss.txt").write_text(
        f"egress_ready setup 38.04 {ready_path}\n"
        "register_in setup 877.84 hwdata[15] u_control.u_ahb_regs.mu[2]$_SDFFE_PP1P_/D\n")


def test_port_slack_fails_only_outside_listed_groups_and_paths(tmp_path):
    write_views(tmp_path / "old", 59.19, 882.99)
    write_views(tmp_path / "new", 38.09, 881.5)
    ok, lines = compare_views.compare_port_slack(tmp_path / "old", tmp_path / "new", 2.0)
    assert ok and any("listed egress_ready:" in line for line in lines)

    write_views(tmp_path / "newer", 38.09, 877.74)
    ok, lines = compare_views.compare_port_slack(tmp_path / "old", tmp_path / "newer", 2.0)
    assert not ok
    assert any("register_in" in line and "-5.25" in line and "FAIL" in line for line in lines)

    write_views(tmp_path / "elsewhere", 38.09, 882.99, ready_path="rst_n u_egress.count[1]$_SDFF_PP0_/D")
    ok, lines = compare_views.compare_port_slack(tmp_path / "old", tmp_path / "elsewhere", 2.0)
    assert not ok


def test_chain_changes_name_added_runs_and_neighbours(tmp_path, capsys, monkeypatch):
    (tmp_path / "old.txt").write_text("chain 0 scan_in[0] scan_out[0] clk 2\n  a\n  b\n")
    (tmp_path / "new.txt").write_text("chain 0 scan_in[0] scan_out[0] clk 4\n  a\n  x\n  y\n  b\n")
    monkeypatch.setattr("sys.argv", ["chain_changes.py", str(tmp_path / "old.txt"), str(tmp_path / "new.txt")])
    chain_changes.main()
    out = capsys.readouterr().out
    assert "chain 0: 2 -> 4" in out
    assert "added at 2 to 3, between a and b:" in out
