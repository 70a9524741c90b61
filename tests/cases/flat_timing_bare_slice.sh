#!/bin/sh
# prints a slice SPEF that describes one port net and leaves every other net of the slice without parasitics
cat <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "gpf_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
out_credit I

*D_NET out_credit 0.001
*CONN
*P out_credit I
*CAP
1 out_credit 0.001
*END
EOF
