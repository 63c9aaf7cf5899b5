import sys
from pathlib import Path

CHAINS = 4
STAGES = 3


# a small partition of four chains of three flops and a spare flop, intact or with one fault
def netlist(fault):
    lines = [
        "module ete_part (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);",
        " input clk;",
        " input rst_n;",
        " input scan_en;",
        " input scan_mode;",
        " input [3:0] scan_in;",
        " output [3:0] scan_out;",
        "",
        " wire reset_n;",
        " wire low;",
    ]
    lines += [f" wire q_{chain}_{stage};" for chain in range(CHAINS) for stage in range(STAGES)]
    lines += [
        "",
        " sg13g2_or2_1 reset_force (.A(rst_n), .B(scan_mode), .X(reset_n));",
        " sg13g2_tielo tie_low (.L_LO(low));",
    ]
    for chain in range(CHAINS):
        for stage in range(STAGES):
            scan = f"scan_in[{chain}]" if stage == 0 else f"q_{chain}_{stage - 1}"
            data = "low"
            # chain 2 is cut after its first flop
            if fault == "cut" and (chain, stage) == (2, 1):
                scan = "low"
            # the last flop of chain 1 has its scan and functional inputs exchanged
            if fault == "swap" and (chain, stage) == (1, 2):
                scan, data = data, scan
            # chain 3 skips its middle flop, which is then on no chain
            if fault == "bypass" and (chain, stage) == (3, 2):
                scan = f"q_{chain}_0"
            lines.append(f" sg13g2_sdfrbpq_1 chain{chain}_flop{stage} (.CLK(clk), .D({data}), .RESET_B(reset_n), "
                         f".SCD({scan}), .SCE(scan_en), .Q(q_{chain}_{stage}));")
    lines += [f" sg13g2_buf_1 out_{chain} (.A(q_{chain}_{STAGES - 1}), .X(scan_out[{chain}]));" for chain in range(CHAINS)]
    # a spare flop, tied low and on no chain, which the check leaves out of its count
    lines.append(" sg13g2_sdfrbpq_1 spare_001_sdfrbpq_1 (.CLK(low), .D(low), .RESET_B(low), .SCD(low), .SCE(low), .Q());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for fault in ("good", "cut", "swap", "bypass"):
        (out / f"owncheck_scan_{fault}.v").write_text(netlist(fault))
