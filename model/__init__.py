# CLID reference model package
