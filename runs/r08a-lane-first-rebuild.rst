Lane signed off on the first rebuild of this machine
====================================================

The lane built from commit 43081df (its inputs equal to run r07's) went
through a whole sign-off run: ``SIGNOFF PASS tr_lane: 28 passed``, every
recorded figure equal to run r07's. The lane was then built again, because
a change of the make include and of the report scripts' place in the stage
keys redid its stages; the new GDS differs by its time stamp, so the top's
levels check needed the run again (run r10).
