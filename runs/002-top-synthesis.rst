First synthesis of the top
==========================

The top was synthesized at SS with ``lsq_bank`` as a black box, whose outputs
the synthesis tool takes as arriving at 0.4 of the period and whose inputs as
due at 0.6 (``make synth-top``).

Results
-------

========  =========  ==========  ===========================================
Cells     Registers  Area (um2)  Setup slack by estimate
========  =========  ==========  ===========================================
7,588     2,221      1,145.0     core_clk +13 ps, apb_clk -3,093 ps
========  =========  ==========  ===========================================

The worst ``core_clk`` paths run from the partitions' ``viol_tag`` outputs
into the resolver (+13 ps) and through the 32-bit carry of the performance
counters (+20 ps).

The ``apb_clk`` miss is a path, not a lack of speed::

    Endpoint apb_prdata[0], slack -3332.5405
    Startpoint core_rst_n
       ...  _08415_/A2 -> Y (OAI21x1_ASAP7_75t_SL) apb_pslverr
      443.5406   arrival at apb_prdata[0] (port)
    -2889.0000   required

``apb_pslverr`` and ``apb_prdata`` depend on ``core_in_reset`` through logic,
and ``core_in_reset`` follows the ``core_rst_n`` pin through the test-mode
bypass of ``u_core_reset_apb_sync``. The reset's 1,111 ps bound then meets
the 4,000 ps output budget of the APB port. The path is real in shift mode,
where ``test_mode`` selects the pin. The fix belongs in the RTL: the APB
outputs should come from registers alone. Until then the top's slack stays
pending.

Not checked
-----------

Hold is not timed in synthesis. The top's paths to and from the partitions
rest on the black box's guessed timing until the partition's slow view
exists.
