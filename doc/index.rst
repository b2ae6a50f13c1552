Dindigul-RS ring row
====================

The ring row is one row of the 64-stop express-ring network-on-chip: eight
identical stop partitions and their shared top logic in ASAP7 at 1.06 GHz,
with scan and MBIST. Its documents are these.

=============================== ==============================================
document                        contents
=============================== ==============================================
Ring row specification          the design of the row and the stop, with its
                                derivations, floorplan, clocking, power, test
                                and verification plan
Interfaces of the ring row      every port, register and reset, as the
                                testbench sees them
Integrating the ring row        abutment, ports, clocks, resets, the MBIST
                                procedure and the deliverables
Design review                   the review findings, their fixes and the runs
                                that cover them
=============================== ==============================================
