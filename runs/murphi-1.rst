=====================================
murphi-1: protocol models
=====================================

``make model`` ran both Murphi models with four verifier threads. Neither
found a fault in the protocol as specified. The results are listed below.

============  ===========  ============  ========  ==================
Model         States       Rules fired   Time (s)  Result
============  ===========  ============  ========  ==================
row_slot      1,434,704    7,936,768     26        no error found
read_pipe     1,847,358    19,106,124    79        no error found
============  ===========  ============  ========  ==================

Each model failed on every planted fault (writer bound one row larger,
reference-row start condition dropped, start rule without min(), reference
bound one row larger, F updated one row early, stored count from written
beats, two grants per bank, six credits, fixed priority, write ignoring the
read requests, no credit for out-of-frame grants, a queue of four). The
model sizes and what each leaves out are in model/murphi/README.rst.

Probing found that a target write has no bound of its own on its wait when
one bank is read in every cycle. In lock-step this cannot last more than
about two groups, which the plan now states. A bench check of the write
wait is not built, because the bench sees only the ports.
