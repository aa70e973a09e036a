Earlier ECOs
============

The layouts of release 1.7 are made from the trunk's RTL and need no ECO.
The scripts, patches and sign-off configurations of the two earlier
functional ECOs are kept here as they stood at their release. Neither the
build nor CI reads this folder. Each set runs only from a checkout of its
own release commit, where the make targets that call it exist.

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - runs at
     - described in
   * - ``release-1.1``
     - fixed iterations (bit 3 of the limit beat), an ECO on release 1.0's
       routed database
     - eb09f8e
     - *SCPPM decoder slice: ECOs and metal-only fixes*, Release 1.1: the fixed-iteration ECO
   * - ``release-1.5``
     - iteration count in beat 78, a metal-only fix from spares of release
       1.4's layouts of both grades
     - db6df02
     - *SCPPM decoder slice: release history*, Release 1.5: iteration count, a metal-only fix

Paths inside each folder are those of the repository at that commit.
