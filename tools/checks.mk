# Simulator command lines of the own checks; scripts/checks.mk includes this file

# Four-state run of the RTL
XCHECK_SIM = $(SIM_RUN) --top kvu_xcheck_tb --seed 1

# Netlist run from X with the kit's cell models, paths and timing checks off
SCAN_SIM = $(SIM_RUN) -nospecify --top kvu_scan_tb --seed 1
