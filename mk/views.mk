# Hand-off views of the final database
