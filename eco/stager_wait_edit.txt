# Release 1.7 at 1.0 GHz: the stager's wait for ce_first, mended on spares.
# Names are those of release 1.6's final netlist.
# gate NAME KIND PIN=NET ...  takes an unused spare of KIND; a net that is not in the design is created
# move INST/PIN NET  reconnects an input pin of an existing cell

# dropping's next state
# The flop also sets when the report's last beat is judged with the enable
# clear: _035239_ is its next state so far, _060318_ the report's end (the
# AND that clears report_open) and _013471_ the enable flop's inverted output.
gate wait_set_n AOI22 A1=_060318_ A2=_013471_ B1=_035239_ B2=_035239_ Y=stager_wait_set_n
gate wait_set INV A=stager_wait_set_n Y=stager_wait_set
move \u_stager.dropping$_DFFE_PP_/D stager_wait_set
