# Release views

This folder holds the committed release views of `tamworth_rms`: the LEF
abstract, the late and early Liberty models at SS, TT and FF, the stand-alone
constraints of `func` and `shift` at each corner and the pin-match table.
Every file is generated, and its first line names the script that wrote it.

You fill the folder from a finished hand-off with `make release-views`, which
copies the files from `build/handoff` after checking each one against the
hand-off's manifest. Never edit them here. The sign-off's `rebuilt` check
compares them with the ones in the hand-off folder beside the flow build it
judges.
