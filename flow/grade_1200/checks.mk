
# 1.2 GHz grade: the slice's port budgets at 833 ps, inputs by 400 ps and
# outputs 433 ps before the capture
PORT_INPUT_BUDGET := 400
PORT_OUTPUT_BUDGET := 433

# the grade's sign-off runs are made from the checkout, which names this
# copy's files from its own root
SIGNOFF_DEF_NAME = build/grade_1200/$(SENSOR_DEF)

# release 1.6's chain table: chain 16 gains the alarm hold's three flops
SCAN_TOP_PLAN := tests/cases/scan_chains_top_alarm_hold.txt

# the alarm path passes the hold's count, as in release 1.6
ALARM_HOLD_REGISTERS := u_sensor_if.alarm_hold*

# the hand-off's check that the sign-off runs read the files handed off:
# those runs name this copy's build from the checkout's root, and its
# functional constraints from the grade's folder
SIGNED_OFF_ROOT := build/grade_1200/
SIGNED_OFF_FUNC_SDCS := constraints/grade_1200
TOP_LIMITS := signoff/binner_1200.limits.toml
