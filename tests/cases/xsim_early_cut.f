+cut_at_request
