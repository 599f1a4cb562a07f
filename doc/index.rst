rxeq_slice
==========

The receive equalizer slice of the metro PAM4 receiver is one of 32 slices that remove chromatic
dispersion and equalize one wavelength at 25.5 GBd, or 26.5625 GBd at the fast grade. Its documents are these:

* `Specification <specification.html>`_, the plan with its floorplan and clocking.
* `Interface <interface.html>`_, the ports, registers and reset behaviour.
* `Integration notes <integration.html>`_, for the chip team.
* `Design review <design_review.html>`_, the plan's review and its fixes.
* Release history (releases.md), the records of releases 1.0 and 1.1.
