.. ===========================================================================
.. 014_signoff_port_buffer.rst : whole sign-off stopped on a port buffer
.. ===========================================================================

###############################################################
Run 014: whole sign-off of commit 115db1c, failed on a port buffer
###############################################################

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
115db1c with an empty build folder. The layout built as in the builds of
run 013, and every group of the sign-off that had finished passed but one::

    FAIL  electrical   12 of 13 items passed, 149 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: org_data[40]

Slack, clocks, IR, DRC, LVS, power, equivalence, the bench, coverage and
mutants passed. The run was stopped while the planted faults ran, since the
verdict could only be SIGNOFF FAIL, and it wrote no record.

In the routed netlist ``org_data[40]`` drove an AND2 directly. Marking the
port buffers dont-touch (commit d92e4bd) came too late: timing-driven
global placement had taken this port's buffer out, and those of seven other
inputs, before the hook ran. Commit 098dc45 cuts every port net back to one
buffer at the hook (run 013, section 4). The sign-off's electrical and
slack groups then passed on the rebuilt layout::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  slack        42 of 42 items passed, 122 s
    figures: period_ns=0.889 setup_slack_ns=0.047762 hold_slack_ns=0.011521
