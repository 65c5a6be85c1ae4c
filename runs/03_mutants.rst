==================
Mutants at the top
==================

Run: ``signoff run signoff/garut_ecc.toml --only mutants -j 8`` on commit 554334c, 595 s.

::

    PASS  mutants      2 of 2 items passed, 595 s
    figures: mutants_percent=90.0 control_mutants_percent=80.0

Sixteen mutants were set aside by rule (idle RAM pins, unused reads, word order, scan mode)
and redrawn. Seven survived:

===========================================  =================================================
Survivor                                     Place
===========================================  =================================================
staging_stage bit stuck at 0                 min-sum slice, staging register of u_lane3
old_reading stuck at 1 at ren_in             merge, check-state memory read enable
group count compare inverted                 Chien search of u_lane1
fold compare ``magnitude < min1`` stuck      min-sum slice fold, u_lane2 (control)
grant_valid stuck at 1                       row flags arbiter turn (control)
fold compare ``magnitude < min1`` inverted   min-sum slice fold, u_lane3 (control)
state == UPDATE inverted                     t = 4 locator window of u_lane2 (control)
===========================================  =================================================

The two fold survivors show that the bench's frames decode to the same hard decisions even with
a damaged fold in one partition, because the outer code corrects few erased rows and converges
early. Each survivor is to get a better test (frames near the decoding threshold, and checks of
the row-flag order); the design is not changed for them.
