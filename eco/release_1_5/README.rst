ECO tables of release 1.5
=========================

``final_eco1_spares.tsv`` and ``final_eco1_terms.txt`` are the ECO revision's spare-cell table and the nets it
reads, as they stood for the final revision's layout of release 1.5. Release 1.6 laid the final revision out again
from its mended RTL, so its nets carry new names and the tables in ``eco/`` replace these two. They are kept for
that older layout alone, outside the build and CI: they run at commit f939842, where ``make eco1`` reads them from
``eco/``.
