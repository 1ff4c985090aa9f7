STIL 1.0;
// The chains of tests/cases/scan_small.v without chain 15.

Header {
    Title "bellbird scan chains";
    History {
        Ann {* The chains of tests/cases/scan_small.v without chain 15. *}
    }
}

Signals {
    "clk" In;
    "ul_clk" In;
    "scan_en" In;
    "test_mode" In;
    "rst_n" In;
    "ul_rst_n" In;
    "trst_n" In;
    "scan_in[0]" In;
    "scan_in[1]" In;
    "scan_in[2]" In;
    "scan_in[3]" In;
    "scan_in[4]" In;
    "scan_in[5]" In;
    "scan_in[6]" In;
    "scan_in[7]" In;
    "scan_in[8]" In;
    "scan_in[9]" In;
    "scan_in[10]" In;
    "scan_in[11]" In;
    "scan_in[12]" In;
    "scan_in[13]" In;
    "scan_in[14]" In;
    "scan_in[15]" In;
    "scan_out[0]" Out;
    "scan_out[1]" Out;
    "scan_out[2]" Out;
    "scan_out[3]" Out;
    "scan_out[4]" Out;
    "scan_out[5]" Out;
    "scan_out[6]" Out;
    "scan_out[7]" Out;
    "scan_out[8]" Out;
    "scan_out[9]" Out;
    "scan_out[10]" Out;
    "scan_out[11]" Out;
    "scan_out[12]" Out;
    "scan_out[13]" Out;
    "scan_out[14]" Out;
    "scan_out[15]" Out;
}

SignalGroups {
    "_si" = '"scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_in[5]" + "scan_in[6]" + "scan_in[7]" + "scan_in[8]" + "scan_in[9]" + "scan_in[10]" + "scan_in[11]" + "scan_in[12]" + "scan_in[13]" + "scan_in[14]" + "scan_in[15]"' { ScanIn; }
    "_so" = '"scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]" + "scan_out[5]" + "scan_out[6]" + "scan_out[7]" + "scan_out[8]" + "scan_out[9]" + "scan_out[10]" + "scan_out[11]" + "scan_out[12]" + "scan_out[13]" + "scan_out[14]" + "scan_out[15]"' { ScanOut; }
}

Timing {
    WaveformTable "shift" {
        Period '10ns';
        Waveforms {
            "clk" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }
            "ul_clk" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }
            "scan_en" { 01 { '0ns' D/U; } }
            "test_mode" { 01 { '0ns' D/U; } }
            "rst_n" { 01 { '0ns' D/U; } }
            "ul_rst_n" { 01 { '0ns' D/U; } }
            "trst_n" { 01 { '0ns' D/U; } }
            "_si" { 01 { '2ns' D/U; } }
            "_so" { LHX { '2ns' L/H/X; } }
        }
    }
}

ScanStructures {
    ScanChain "chain0" {
        ScanLength 3;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c0_s0"
            ! "c0_s1"
            ! "c0_s2";
    }
    ScanChain "chain1" {
        ScanLength 3;
        ScanIn "scan_in[1]";
        ScanOut "scan_out[1]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c1_s0"
            ! "c1_s1"
            ! "c1_s2";
    }
    ScanChain "chain2" {
        ScanLength 3;
        ScanIn "scan_in[2]";
        ScanOut "scan_out[2]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c2_s0"
            ! "c2_s1"
            ! "c2_s2";
    }
    ScanChain "chain3" {
        ScanLength 3;
        ScanIn "scan_in[3]";
        ScanOut "scan_out[3]";
        ScanInversion 0;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c3_s0"
            ! "c3_s1"
            "c3_s2";
    }
    ScanChain "chain4" {
        ScanLength 3;
        ScanIn "scan_in[4]";
        ScanOut "scan_out[4]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c4_s0"
            ! "c4_s1"
            ! "c4_s2";
    }
    ScanChain "chain5" {
        ScanLength 3;
        ScanIn "scan_in[5]";
        ScanOut "scan_out[5]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c5_s0"
            ! "c5_s1"
            ! "c5_s2";
    }
    ScanChain "chain6" {
        ScanLength 3;
        ScanIn "scan_in[6]";
        ScanOut "scan_out[6]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c6_s0"
            ! "c6_s1"
            ! "c6_s2";
    }
    ScanChain "chain7" {
        ScanLength 3;
        ScanIn "scan_in[7]";
        ScanOut "scan_out[7]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c7_s0"
            ! "c7_s1"
            ! "c7_s2";
    }
    ScanChain "chain8" {
        ScanLength 3;
        ScanIn "scan_in[8]";
        ScanOut "scan_out[8]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c8_s0"
            ! "c8_s1"
            ! "c8_s2";
    }
    ScanChain "chain9" {
        ScanLength 3;
        ScanIn "scan_in[9]";
        ScanOut "scan_out[9]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c9_s0"
            ! "c9_s1"
            ! "c9_s2";
    }
    ScanChain "chain10" {
        ScanLength 3;
        ScanIn "scan_in[10]";
        ScanOut "scan_out[10]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c10_s0"
            ! "c10_s1"
            ! "c10_s2";
    }
    ScanChain "chain11" {
        ScanLength 3;
        ScanIn "scan_in[11]";
        ScanOut "scan_out[11]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c11_s0"
            ! "c11_s1"
            ! "c11_s2";
    }
    ScanChain "chain12" {
        ScanLength 3;
        ScanIn "scan_in[12]";
        ScanOut "scan_out[12]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c12_s0"
            ! "c12_s1"
            ! "c12_s2";
    }
    ScanChain "chain13" {
        ScanLength 3;
        ScanIn "scan_in[13]";
        ScanOut "scan_out[13]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock "clk";
        ScanCells
            "c13_s0"
            ! "c13_s1"
            ! "c13_s2";
    }
    ScanChain "chain14" {
        ScanLength 3;
        ScanIn "scan_in[14]";
        ScanOut "scan_out[14]";
        ScanInversion 1;
        ScanEnable "scan_en";
        ScanMasterClock '"clk" + "ul_clk"';
        Ann {* lockup latch scan_lockup_14_0 (DLLx1_ASAP7_75t_R) after cell 1, on clk *}
        ScanCells
            "c14_s0"
            ! "c14_s1"
            ! "c14_s2";
    }
}

Procedures {
    "load_unload" {
        W "shift";
        V {
            "scan_en" = 1;
            "test_mode" = 1;
            "rst_n" = 1;
            "ul_rst_n" = 1;
            "trst_n" = 0;
            "clk" = 0;
            "ul_clk" = 0;
        }
        Shift { V { "_si" = #; "_so" = #; "clk" = P; "ul_clk" = P; } }
    }
    "capture" {
        W "shift";
        Ann {* At-speed launch and capture clocking is left to the ATPG tool's procedures. *}
        V {
            "scan_en" = 0;
            "test_mode" = 1;
            "rst_n" = 1;
            "ul_rst_n" = 1;
            "trst_n" = 0;
            "clk" = P;
            "ul_clk" = P;
        }
    }
}
