project = "Lemur-RPD"
master_doc = "index"
