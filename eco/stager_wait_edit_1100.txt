# Release 1.7 at 1.1 GHz: the stager's wait for ce_first, mended with one
# new cell. Names are those of release 1.5's final netlist.
# cell NAME MASTER PIN=NET ...  a new cell on fill near the pins that it connects; a net that is not in the design is created
# move INST/PIN NET  reconnects an input pin of an existing cell

# dropping's next state
# The flop also sets when the report's last beat is judged with the enable
# clear: _040510_ is its next state so far, _074661_ the report's end (the
# AND that clears report_open) and _013471_ the enable flop's inverted output.
cell eco_stager_wait AO21x1_ASAP7_75t_L A1=_074661_ A2=_013471_ B=_040510_ Y=stager_wait_set
move \u_stager.dropping$_DFFE_PP_/D stager_wait_set
