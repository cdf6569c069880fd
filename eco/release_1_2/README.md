# Release 1.2 functional ECO

Release 1.2 fixed design review P11 by a functional ECO on release 1.1's final top database.
These are its patches and stage scripts, at the paths that they have at commit 5e85b9f, where
`make signoff` applies the patches to a copy of the sources and runs the stage as
`LEVEL=xeng_top_eco`. From release 2.0 the fix is in the RTL and the constraints, and the
current flow, the CI and `make signoff` read nothing here. To run them, check out 5e85b9f.
