Rebuild by content
==================

Until ``c5ab7d5`` every stage depended on the dates of its scripts, settings
files and input databases. A new checkout gives every file a new date, so a
checkout laid over a kept build folder redid both levels from synthesis, and
a change to any setting in a level's settings file redid the level from the
floorplan.

Each stage now depends on a record of its inputs (``build/LEVEL/stamps/STAGE``),
written by ``scripts/stage_inputs.py``. The record holds the content digest
of the stage's scripts and hooks, of its input files and databases, and of
every project file that a setting names, and the value of each setting that
the stage's scripts read (found from their ``env(NAME)`` references), with
the command line of the router and its thread count. The record runs on
every make and is rewritten only when a line changes, so make redoes a stage
only when its inputs' content changes, and a stage that comes out the same as
before stops the cascade there. The sign-off runs and the project's own
checks are checks, not stages, and run each time.

We showed it on the port and the top at ``fc5f7b0``, in a new clone with the
build folder of a clone of ``c5ab7d5`` moved in.

==============================================  ===================================================
Step                                            What reran
==============================================  ===================================================
new checkout over the kept build folder         synthesis of both levels, since its record at
                                                ``c5ab7d5`` still listed the level's other SDCs
                                                (``inputs: synth dropped: file
                                                constraints/fcle_port_gfc32.sdc ...``); both
                                                netlists came out the same, so nothing after it
                                                reran (16 s in all)
the same make again                             nothing
``touch`` of ``flow/place.tcl``,                nothing
``flow/cts.tcl``, the port's RTL and
``flow/zinnia_fcle.mk``
``PLACE_DENSITY`` of the port 0.66 to 0.65      the port's placement and every stage after it
                                                (``inputs: place changed: setting PLACE_DENSITY =
                                                0.65``), 87 s; floorplan and power grid did not
the setting back to 0.66                        the same stages again, 85 s; the port's
                                                ``final.def`` then equals the one built before, so
                                                the flow repeats exactly at four threads
==============================================  ===================================================

Not covered: the kit's libraries, LEFs and rule files, and the tools
themselves, are recorded by path and not by content, since they are
installed and do not change with the checkout. A change of tool version
needs ``make`` with the stage's output removed.
