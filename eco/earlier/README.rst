==============================================================================
Earlier ECOs
==============================================================================

.. Edits and patches of earlier releases, kept outside the build

The files here change layouts that the current release no longer has, so no
make target and no CI step reads them. Each runs from a clean checkout of
the commit named below, where it stands at the path given, with the make
target given.

.. table:: Table 1. Earlier ECOs

   ==============================  ===========================  ==========  ===============================
   Files                           Change                       Commit      Path and make target there
   ==============================  ===========================  ==========  ===============================
   ``metal_1/``                    metal revision 1 of          ``f90a841`` ``eco/metal_1/``, ``make
                                   release 1.3 (release 1.3.1)              signoff`` then ``make
                                                                            eco-release-metal_1``
   ``dry_revision_010501.patch``   revision dry run of          ``3056813`` ``eco/dry_revision/patch``,
                                   release 1.5, REVISION                    ``make signoff`` then ``make
                                   0x0001_0501                              eco-dry-revision``
   ==============================  ===========================  ==========  ===============================

The run records are ``runs/release_1.3.1.rst`` and ``runs/release_1.5.rst``.
