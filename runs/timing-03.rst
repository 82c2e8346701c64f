timing-03: the top's layout stages' setup reading against the sign-off timer
============================================================================

timing-02 compared the lane's layout stages with the sign-off timer and led
the lane's stages to time a gate's inputs one at a time. The top's stages
kept joint input timing. This run makes the same comparison on the top.
``make pnc-joint-inputs`` reads the final 2x2 top of commit e6c6d93 (the
release 1.2 scripts with the configured arrangement, joint inputs on) as its
final stage times it, with the lanes' slow views and the top's SPEF, and puts
every setup slack at the slow corner beside those of a sign-off timing run of
the same layout (``signoff run signoff/pnc.toml --only timing``)::

    joint inputs: 8759 setup endpoints in the sign-off timer's run
    joint inputs: joint: worst 45.5 ps against 36.9 ps, difference from -49.2 to 9.2 ps, mean -0.49 ps, 903 of 8759 endpoints more than 1 ps off
    joint inputs: joint: 9 endpoints below 60 ps, sign-off timer 13
    joint inputs: single: worst 45.9 ps against 36.9 ps, difference from -49.2 to 9.2 ps, mean -0.05 ps, 451 of 8759 endpoints more than 1 ps off
    joint inputs: single: 8 endpoints below 60 ps, sign-off timer 13

Timing each input alone halves the endpoints that the layout tool reads more
than 1 ps away from the sign-off timer, and brings the mean difference to
-0.05 ps. The top's corners script and views now read the layout timer's
settings as the lane's do (commit 66e0fc9), so every top stage from the
clock tree on, and the views of all three tops, time inputs one at a time.

Two differences remain with either setting, and neither comes from joint
inputs. The ingress registers behind ``in_valid`` read 8.6 to 9.0 ps better
in the layout tool than at sign-off, and the worst path of this layout is
one of them (``u_ingress.u_input.skid_data[63]``, +36.9 ps at sign-off, +45.5
ps in the layout tool). The flow's 10 ps setup margin covers that. The
top's output ports (``scan_out``, ``in_ready``) read 26 to 49 ps worse in the
layout tool, which only makes the stages repair them more than needed.

================================== ============= ============= ============
Reading of 8,759 setup endpoints   Joint inputs  One at a time Sign-off
================================== ============= ============= ============
worst slack                        +45.5 ps      +45.9 ps      +36.9 ps
endpoints more than 1 ps off       903           451
mean difference from sign-off      -0.49 ps      -0.05 ps
endpoints below 60 ps              9             8             13
================================== ============= ============= ============

The sign-off timing run gave setup +36.9 ps and hold +14.8 ps. Release 1.2's
top gave +65.0 ps (pnc-10), with the same paths and scripts but for the M7
offset and the branch names of e6c6d93. The 28 ps between them was not traced
in this run.
