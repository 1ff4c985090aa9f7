# Every capacitance of a SPEF 10% higher, the nets' totals and each ground and coupling capacitance,
# about as much as the layout tool's own extraction gave over sign-off's.
/^\*D_NET/ { $3 = $3 * 1.1 }
/^\*CAP/ { capacitance = 1; print; next }
/^\*(RES|END)/ { capacitance = 0 }
capacitance && NF >= 3 { $NF = $NF * 1.1 }
{ print }
