# Hand-off views of each revision
