Gate-level handshake run after the model fix
============================================

``signoff run signoff/tr_top.toml --only gatesim`` on the synthesized top
of commit ebef7b1, before the top was routed again. The bench run
``handshake`` had failed on both netlists from every start (AHB step 218
read 0x90afbada, 0 expected): it read back the loop states of ONUs 231 and
233, whose state words were never written, and the model had expected its
own zeros where gate-level simulation fills the SRAM models at random. With
the model keeping such words unknown, all twelve runs passed on the
synthesized netlist from the three random starts and from all ones; the
thirteenth item failed only because no routed netlist existed yet.

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 80 s
           error final/build: files.def: there is no file build/tr_top/tr_top.final.def
