006: macro taps tuned again after repair (stopped at the tree)
==============================================================

Run 005 had lost macro lead during setup repair, so the taps were tuned a
second time after repair, and the macro branches were then kept out of
repair's reach. The second tuning hung bank 0 on a tap near the top of the
tree, about 200 um away. The fast corner, by which the taps are judged, read
the lead as fine, but at the slow corner the unbuffered wire took 146 ps and
the lead over the registers writing the bank grew to 216 ps. The hold
repair that followed padded the same paths, and setup broke::

   146.0  985.39 ^ macro_clock_buffer_1/Y (BUFx4_ASAP7_75t_L)
   ...
   -240.28   slack (VIOLATED)   u_gamut.write_word[53] to u_gamut.u_bank0.u_ram/wd_in[53]

   worst slack max -240.3
   tns max -547068.2

The stage was not carried further. Runs 007 and 008 bound the taps in two
ways: by distance, and by the lead that a move gives at the slow corner.

.. table::

   ================================  ===========  ===========
   figure                            run 005      run 006
   ================================  ===========  ===========
   setup slack after the tree        -6.7 ps      -240.3 ps
   macro lead, fast, mean            53.2 ps      58.6 ps
   macro lead, fast, range           21.6 to 92   35.2 to 79.5
   hold buffers at the tree          4,190        5,495
   ================================  ===========  ===========

Not checked: routing and sign-off.
